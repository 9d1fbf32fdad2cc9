# _17615_ resized in place
s/^ BUFx2_ASAP7_75t_R _17615_ / BUFx3_ASAP7_75t_R _17615_ /

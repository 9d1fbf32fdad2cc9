# The first fault that a capture detects is listed under a pattern that the STIL file does not have
0,/^DT .* [0-9][0-9]*$/ s/^\(DT .*\) [0-9][0-9]*$/\1 999999/

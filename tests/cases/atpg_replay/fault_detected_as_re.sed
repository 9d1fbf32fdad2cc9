# The first fault that a capture detects is listed as redundant
0,/^DT .* [0-9][0-9]*$/ s/^DT \(.*\) [0-9][0-9]*$/RE \1/

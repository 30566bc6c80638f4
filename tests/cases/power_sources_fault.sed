# Power sources fault case
# Move the first VDD feed point to the south edge of the die.
0,/^    \["M9", \([0-9.]*\), [0-9.]*\]/s//    ["M9", \1, 0.000]/

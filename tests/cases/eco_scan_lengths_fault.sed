# Give chain 34 release 1.2's length
s/^chain 34: PASS length 3336,/chain 34: PASS length 3326,/

# Deliberate test bug for the reset X check: each bank's read request resets to 1.
# Its SRAM is then enabled while the core reset is applied.
s/^\([[:space:]]*\)request_read <= 1'b0;$/\1request_read <= 1'b1;/

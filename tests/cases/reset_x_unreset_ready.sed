# Deliberate test bug for the reset X check: the ready flop of the port buffers loses its reset.
# The request ready outputs are then X for one cycle after the core reset ends.
/^[[:space:]]*in_ready <= 1'b0;$/d

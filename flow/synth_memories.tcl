# ARRAYS TO REGISTERS
# Map every array to flip-flops one element a word. Left to the synthesis
# script, memory_share widens constant-index arrays into a single word, and the
# flip-flops then carry another element's name.
memory -nowiden
opt_clean

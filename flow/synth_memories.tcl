# Array mapping before synthesis

# Map arrays to flops before synthesis, and without wide ports. Yosys would
# otherwise merge writes to neighbouring elements at constant indices into wide
# words (u_reorder.reads_left became two words of 224 bits), and the flops
# would carry the word's name and bit in place of the element's.
memory -nowiden

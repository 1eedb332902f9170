# Canonicalization before synthesis

# Map arrays to flops before synthesis, and without wide ports. Yosys would
# otherwise merge writes to neighbouring elements at constant indices into wide
# words (u_reorder.reads_left became two words of 224 bits), and the flops
# would carry the word's name and bit in place of the element's.
memory -nowiden

# Map the wide adders (24 bits and more: the ring and descriptor address
# arithmetic) to parallel-prefix adders whose prefix levels ABC may not merge.
# ABC's area script otherwise recovers area on every cone shorter than its
# longest one, and made the 46-bit increment of u_used_writer.ring_high_next
# a 44-gate ripple carry chain, the worst setup path of the fifth full pass.
techmap -map [file join [file dirname [info script]] adder_prefix.v] t:\$add

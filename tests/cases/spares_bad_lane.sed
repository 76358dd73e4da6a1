# Island i05 is taken out: its cells lose their spare names.
s/spare_i05_/removed_i05_/g
# Island i08 loses its XOR.
s/spare_i08_xor /removed_i08_xor /g
# The second tie-high of island i12 hands its two loads to the first, which then drives twelve pins.
s/ ( spare_i12_aoi B[12] )//g
s/^\( *- spare_i12_high0\) /\1 ( spare_i12_aoi B1 ) ( spare_i12_aoi B2 ) /
# The first flop of island i15 leaves its chain.
s/ ( spare_i15_flop0 SI )//g

0,/^ *- spare_c[0-9]\+_tie0 /s/^\( *- spare_c\([0-9]\+\)_tie0 \)/\1( spare_c\2_nand0 Y ) /

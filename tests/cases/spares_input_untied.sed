0,/( spare_c[0-9]\+_nand0 A )/s/( spare_c[0-9]\+_nand0 A ) \?//

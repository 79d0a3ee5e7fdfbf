/^COMPONENTS /,/^END COMPONENTS$/{
/^ *- spare_bank_g1_ff15 /d
}
s/( spare_bank_g1_ff15 [A-Z_]\+ ) \?//g

s/^\(    - scan_in\[0\] ( PIN scan_in\[0\] ) ( input[0-9]* A )\)/\1 ( spare_c00_sdff0 SCD )/
/^    - spare_c[0-9]*_tie[0-9]* /s/ ( spare_c00_sdff0 SCD )//

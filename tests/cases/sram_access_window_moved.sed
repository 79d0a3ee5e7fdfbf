s/^\(SRAM_ACCESS .* from_ns \)[0-9.]*/\11000000.000/

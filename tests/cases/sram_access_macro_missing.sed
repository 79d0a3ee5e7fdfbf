/^SRAM_ACCESS .*\.u_map\.sram\[1\]\.u_ram\.u_macro\.access_monitor /d

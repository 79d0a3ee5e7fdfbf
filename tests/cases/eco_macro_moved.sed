s/^\(    - u_buffer\.sram\\\[1\\\]\.u_ram\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \)814560 1512000 /\1815040 1512000 /

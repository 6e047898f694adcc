# Placed macros with the bank 1 high half (column C1) mirrored, which the check must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thrymr_mxd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 194670 389340 ) ;
COMPONENTS 18 ;
    - g_bank\[0\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 63072 2160 ) N ;
    - g_bank\[0\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 2160 2160 ) FN ;
    - g_bank\[1\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 63072 49680 ) FN ;
    - g_bank\[1\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 2160 49680 ) FN ;
    - g_bank\[2\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 63072 187920 ) N ;
    - g_bank\[2\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 2160 187920 ) FN ;
    - g_bank\[3\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 63072 235440 ) N ;
    - g_bank\[3\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 2160 235440 ) FN ;
    - g_bank\[4\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 158976 2160 ) N ;
    - g_bank\[4\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 98064 2160 ) FN ;
    - g_bank\[5\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 158976 49680 ) N ;
    - g_bank\[5\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 98064 49680 ) FN ;
    - g_bank\[6\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 158976 187920 ) N ;
    - g_bank\[6\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 98064 187920 ) FN ;
    - g_bank\[7\].u_bank.u_sram_high.u_macro fakeram7_64x256 + FIXED ( 158976 235440 ) N ;
    - g_bank\[7\].u_bank.u_sram_low.u_macro fakeram7_64x256 + FIXED ( 98064 235440 ) FN ;
    - u_queue_high.u_macro fakeregfile_64x64 + FIXED ( 22464 304560 ) N ;
    - u_queue_low.u_macro fakeregfile_64x64 + FIXED ( 22464 336960 ) N ;
END COMPONENTS
END DESIGN

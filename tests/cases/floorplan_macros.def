VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2057280 1379700 ) ;
ROW ROW_0_1 CoreSite 15360 15120 N DO 2709 BY 1 STEP 480 0 ;
ROW ROW_1_1 CoreSite 15360 18900 FS DO 2709 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 15360 275940 FS DO 4222 BY 1 STEP 480 0 ;
ROW ROW_356_1 CoreSite 15360 1360800 N DO 1155 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_frame_sync.header_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 15440 551880 ) FS ;
    - u_out_fifo.out_ram0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1356080 15120 ) FS ;
    - u_out_fifo.out_ram1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1356080 434700 ) N ;
    - u_pilot_phase.pilot_ram0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 610160 1141560 ) N ;
    - u_pilot_phase.pilot_ram1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1356080 1141560 ) N ;
    - u_pilot_phase.pilot_ram2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 610160 718200 ) FS ;
    - u_pilot_phase.pilot_ram3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1356080 718200 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

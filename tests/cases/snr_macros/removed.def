VERSION 5.8 ;
DESIGN demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 3 ;
    - header_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10000 20000 ) N ;
    - u_cell_1 sg13g2_inv_1 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN design_metrics_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 696000 348000 ) ;
COMPONENTS 8 ;
    - u_slice0 eps_slice + FIXED ( 10000 100000 ) N ;
    - u_slice1 eps_slice + FIXED ( 180000 100000 ) N ;
    - u_slice2 eps_slice + FIXED ( 340000 100000 ) N ;
    - u_slice3 eps_slice + FIXED ( 500000 100000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - feed ( buffer_0 Y ) ( buffer_1 A )
      + ROUTED M2 ( 1500 1200 ) ( 3500 * ) NEW M8 ( 1500 1200 ) ( 1500 5000 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN same_layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - spare_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - spare_1 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
END COMPONENTS
END DESIGN

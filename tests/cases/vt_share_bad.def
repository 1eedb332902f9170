VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 1080 ) ;
COMPONENTS 3 ;
- fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- slow_0 INVx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
END COMPONENTS
END DESIGN

# --------------------------------------------------------------------------
# outline_slvt.def   Square die, half the cells SLVT
# --------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gaida_dnc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1771 BY 354 STEP 54 270 ;
COMPONENTS 4 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - cell_1 BUFx2_ASAP7_75t_L + PLACED ( 2700 2160 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - cell_3 INVx2_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
END COMPONENTS
END DESIGN

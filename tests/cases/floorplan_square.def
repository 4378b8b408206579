VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_square ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 1777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2000 97730 FS DO 1777 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ram fakeram_256x64 + FIRM ( 4000 4000 ) R0 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 60000 2000 ) N ;
END COMPONENTS
END DESIGN

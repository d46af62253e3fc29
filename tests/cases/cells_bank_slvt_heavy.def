# Hand-written bad input: three of five standard cells in SLVT, which scripts/check_cells must fail on its SLVT share.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5076 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 54 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 54 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 1134 1080 ) FS ;
- u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1296 1080 ) FS ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1728 1080 ) FS ;
- u_inv INVx2_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
- u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1404 1350 ) N ;
- u_nand_fast NAND2x1_ASAP7_75t_SL + PLACED ( 1728 1350 ) N ;
END COMPONENTS
END DESIGN

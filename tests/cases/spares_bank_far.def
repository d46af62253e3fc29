# Hand-written bad input: a complete spare group at the west end and logic cells up to 62 um away, which scripts/check_spares must fail on distance.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64260 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1150 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1150 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1150 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- spare_00_SDFHx1_0 SDFHx1_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
- spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_L + FIXED ( 2430 1080 ) FS ;
- spare_00_NOR2x1_0 NOR2x1_ASAP7_75t_L + FIXED ( 2754 1080 ) FS ;
- spare_00_INVx2_0 INVx2_ASAP7_75t_L + FIXED ( 3078 1080 ) FS ;
- spare_00_AOI21x1_0 AOI21x1_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
- spare_00_XOR2x1_0 XOR2x1_ASAP7_75t_L + FIXED ( 1512 1350 ) N ;
- spare_00_AO22x1_0 AO22x1_ASAP7_75t_L + FIXED ( 2160 1350 ) N ;
- spare_00_BUFx2_0 BUFx2_ASAP7_75t_L + FIXED ( 2646 1350 ) N ;
- spare_00_TIELOx1_0 TIELOx1_ASAP7_75t_L + FIXED ( 2916 1350 ) N ;
- u_lookup/hit_way_q_0_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) FS ;
- u_lookup/_0412_ NAND2x1_ASAP7_75t_L + PLACED ( 12960 1350 ) N ;
- u_update/_0877_ AOI21x1_ASAP7_75t_L + PLACED ( 25920 1620 ) FS ;
- u_update/_0903_ INVx2_ASAP7_75t_L + PLACED ( 38880 1890 ) N ;
- u_evict/_1204_ NOR2x1_ASAP7_75t_L + PLACED ( 51840 1080 ) FS ;
- u_evict/_1219_ AO22x1_ASAP7_75t_L + PLACED ( 61560 1620 ) FS ;
END COMPONENTS
NETS 1 ;
- spare_00_tie ( spare_00_TIELOx1_0 L )
  ( spare_00_SDFHx1_0 CLK ) ( spare_00_SDFHx1_0 D ) ( spare_00_SDFHx1_0 SE ) ( spare_00_SDFHx1_0 SI )
  ( spare_00_NAND2x1_0 A ) ( spare_00_NAND2x1_0 B ) ( spare_00_NOR2x1_0 A ) ( spare_00_NOR2x1_0 B )
  ( spare_00_INVx2_0 A ) ( spare_00_AOI21x1_0 A1 ) ( spare_00_AOI21x1_0 A2 ) ( spare_00_AOI21x1_0 B )
  ( spare_00_XOR2x1_0 A ) ( spare_00_XOR2x1_0 B ) ( spare_00_AO22x1_0 A1 ) ( spare_00_AO22x1_0 A2 )
  ( spare_00_AO22x1_0 B1 ) ( spare_00_AO22x1_0 B2 ) ( spare_00_BUFx2_0 A ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 240 BY 1 STEP 54 0 ;
TRACKS X 16 DO 202 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 135 STEP 64 LAYER M7 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 1080 0 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 540 270 ) FS ;
    - nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1200 0 ) ( 1200 8640 ) ;
END SPECIALNETS
NETS 2 ;
    - kept_crossing
      + ROUTED M7 ( 400 1000 ) ( * 7000 ) ;
    - via_crossing
      + ROUTED M7 ( 4112 1000 ) ( * 7000 ) VIA67
      NEW M6 ( 4112 1000 ) ( 1424 * ) VIA67 ;
END NETS
END DESIGN

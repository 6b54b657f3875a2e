VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN net_changes_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 8640 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M3 WIDTH 36 SPACING 72
      + LAYER M4 WIDTH 48 SPACING 96 ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - FILLER_0_12 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 648 0 ) N ;
    - spare_0.u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 1296 270 ) FS ;
    - u_queue_ctrl.head_ptr\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 72 + SHAPE FOLLOWPIN ( 0 270 ) ( 12960 270 )
      NEW M5 312 + SHAPE STRIPE ( 3000 0 ) ( 3000 8640 )
      NEW M2 0 + SHAPE STRIPE ( 3000 270 ) via2_3_312_72 ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M4 TAPER ( 4000 8640 ) ( * 8200 )
      NEW M4 ( 4000 8200 ) ( * 720 )
      NEW M3 ( 4000 720 ) ( 4401 * )
      NEW M3 ( 4000 720 ) VIA34
      NEW M2 ( 4401 720 ) VIA23 ;
    - u_queue_ctrl.head_ptr\[5\] ( u_queue_ctrl.head_ptr\[5\]$_DFF_P_ QN ) ( spare_0.u_nand A )
      ( clkbuf_0_clk B ) + USE SIGNAL
      + ROUTED M2 ( 2200 135 ) ( 1400 * )
      NEW M2 ( 1400 135 ) ( * 405 ) ( 1350 * )
      NEW M3 ( 1350 405 ) RECT ( -9 5 9 23 )
      NEW M2 ( 1400 135 ) VIA12 ;
    - spare_tie ( spare_0.u_nand B ) + USE SIGNAL
      + ROUTED M1 ( 1320 300 ) ( * 400 ) VIRTUAL ( 1500 400 ) ( 1600 * ) ;
    - apb_paddr[0] ( PIN apb_paddr[0] ) ( u_queue_ctrl.head_ptr\[5\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M5 ( 2300 8640 ) ( * 200 )
      NEW M4 ( 2300 200 ) ( 2250 * )
      NEW M4 ( 2300 200 ) VIA45 ;
END NETS
END DESIGN

# ============================================================================
# banks.def
# Bank places for the window drop bad case
# ============================================================================
# Bank 0 lies under the hot spot, the west pins lie beside it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_windows_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 140000 ) ;
COMPONENTS 9 ;
    - bank_0 fakeregfile_64x64 + FIXED ( 12000 0 ) N ;
    - bank_1 fakeregfile_64x64 + FIXED ( 28000 0 ) N ;
    - bank_2 fakeregfile_64x64 + FIXED ( 12000 36000 ) N ;
    - bank_3 fakeregfile_64x64 + FIXED ( 28000 36000 ) N ;
    - bank_4 fakeregfile_64x64 + FIXED ( 12000 72000 ) N ;
    - bank_5 fakeregfile_64x64 + FIXED ( 28000 72000 ) N ;
    - bank_6 fakeregfile_64x64 + FIXED ( 12000 108000 ) N ;
    - bank_7 fakeregfile_64x64
      + FIXED ( 28000 108000 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN

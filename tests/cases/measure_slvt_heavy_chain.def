VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN etdfe_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 295920 53928 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 5440 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52380 N DO 5440 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_bank0 fakeram7_256x34 + PLACED ( 1080 1080 ) N ;
- u_bank1 fakeram7_256x34 + PLACED ( 21080 1080 ) N ;
- u_bank2 fakeram7_256x34 + PLACED ( 41080 1080 ) N ;
- u_bank3 fakeram7_256x34 + PLACED ( 61080 1080 ) N ;
- u_bank4 fakeram7_256x34 + PLACED ( 81080 1080 ) N ;
- u_bank5 fakeram7_256x34 + PLACED ( 101080 1080 ) N ;
- u_bank6 fakeram7_256x34 + PLACED ( 121080 1080 ) N ;
- u_bank7 fakeram7_256x34 + PLACED ( 141080 1080 ) N ;
- u_capture fakeram_256x64 + PLACED ( 161080 1080 ) N ;
- u_delay fakeregfile_64x64 + PLACED ( 181080 1080 ) N ;
- u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 201080 1080 ) N ;
- u_fast1 INVx1_ASAP7_75t_SL + PLACED ( 221080 1080 ) N ;
- u_slow0 INVx1_ASAP7_75t_L + PLACED ( 241080 1080 ) N ;
- u_slow1 INVx1_ASAP7_75t_L + PLACED ( 261080 1080 ) N ;
END COMPONENTS
END DESIGN

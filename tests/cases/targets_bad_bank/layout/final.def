# Misses the bank targets: far below 54% utilization, ld0_valid on the L2 edge, four of ten cells SLVT, 50,000
# placed instances in the report, 1.2% drop on VDD, and no VSS voltage file
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 121176 106920 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2204 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2204 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_load0 BUFx2_ASAP7_75t_SL + PLACED ( 10000 1080 ) N ;
    - u_load1 BUFx2_ASAP7_75t_SL + PLACED ( 12000 1080 ) N ;
    - u_store0 BUFx2_ASAP7_75t_SL + PLACED ( 14000 1080 ) N ;
    - u_store1 BUFx2_ASAP7_75t_SL + PLACED ( 16000 1080 ) N ;
    - u_fill0 BUFx2_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - u_fill1 BUFx2_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_fill2 BUFx2_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - u_wb0 BUFx2_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
    - u_wb1 BUFx2_ASAP7_75t_R + PLACED ( 26000 1080 ) N ;
    - u_wb2 BUFx2_ASAP7_75t_R + PLACED ( 28000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 72 ) + PLACED ( 60000 0 ) N ;
    - ld0_valid + NET ld0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -72 ) ( 24 0 ) + PLACED ( 40000 106920 ) N ;
    - ld1_valid + NET ld1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 72 ) + PLACED ( 41000 0 ) N ;
    - st_valid + NET st_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -72 ) ( 24 0 ) + PLACED ( 80000 106920 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -72 -72 ) ( 72 72 ) + FIXED ( 60000 53460 ) N ;
END PINS
END DESIGN

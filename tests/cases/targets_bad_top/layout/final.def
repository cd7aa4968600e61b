# Misses the top targets: aspect 2.5, a 14.472 um channel east of the third column, a 13 um spine, a 35 um north
# margin, core_ld0_valid on the south edge, ten of twenty cells SLVT, 40,000 placed instances of its own in the
# report, 2% drop on VDD, and a VSS drop that the report understates. Its bank is the bank's bad case.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 776775 310710 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 14000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 14000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 308280 N DO 14000 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - u_bank0 l1d_bank + FIXED ( 51408 166630 ) N ;
    - u_bank1 l1d_bank + FIXED ( 182736 166630 ) N ;
    - u_bank2 l1d_bank + FIXED ( 314064 166630 ) N ;
    - u_bank3 l1d_bank + FIXED ( 449712 166630 ) N ;
    - u_bank4 l1d_bank + FIXED ( 51408 46710 ) FS ;
    - u_bank5 l1d_bank + FIXED ( 182736 46710 ) FS ;
    - u_bank6 l1d_bank + FIXED ( 314064 46710 ) FS ;
    - u_bank7 l1d_bank + FIXED ( 449712 46710 ) FS ;
    - u_west_hub.b0 BUFx2_ASAP7_75t_SL + PLACED ( 10000 150000 ) N ;
    - u_west_hub.b1 BUFx2_ASAP7_75t_SL + PLACED ( 12000 150000 ) N ;
    - u_west_hub.b2 BUFx2_ASAP7_75t_SL + PLACED ( 14000 150000 ) N ;
    - u_west_hub.b3 BUFx2_ASAP7_75t_SL + PLACED ( 16000 150000 ) N ;
    - u_west_hub.b4 BUFx2_ASAP7_75t_SL + PLACED ( 18000 150000 ) N ;
    - u_west_hub.b5 BUFx2_ASAP7_75t_SL + PLACED ( 20000 150000 ) N ;
    - u_west_hub.b6 BUFx2_ASAP7_75t_SL + PLACED ( 22000 150000 ) N ;
    - u_west_hub.b7 BUFx2_ASAP7_75t_SL + PLACED ( 24000 150000 ) N ;
    - u_west_hub.b8 BUFx2_ASAP7_75t_SL + PLACED ( 26000 150000 ) N ;
    - u_west_hub.b9 BUFx2_ASAP7_75t_SL + PLACED ( 28000 150000 ) N ;
    - u_east_hub.b0 BUFx2_ASAP7_75t_R + PLACED ( 740000 150000 ) N ;
    - u_east_hub.b1 BUFx2_ASAP7_75t_R + PLACED ( 742000 150000 ) N ;
    - u_east_hub.b2 BUFx2_ASAP7_75t_R + PLACED ( 744000 150000 ) N ;
    - u_east_hub.b3 BUFx2_ASAP7_75t_R + PLACED ( 746000 150000 ) N ;
    - u_east_hub.b4 BUFx2_ASAP7_75t_R + PLACED ( 748000 150000 ) N ;
    - u_east_hub.b5 BUFx2_ASAP7_75t_R + PLACED ( 750000 150000 ) N ;
    - u_east_hub.b6 BUFx2_ASAP7_75t_R + PLACED ( 752000 150000 ) N ;
    - u_east_hub.b7 BUFx2_ASAP7_75t_R + PLACED ( 754000 150000 ) N ;
    - u_east_hub.b8 BUFx2_ASAP7_75t_R + PLACED ( 756000 150000 ) N ;
    - u_east_hub.b9 BUFx2_ASAP7_75t_R + PLACED ( 758000 150000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -24 ) ( 72 24 ) + PLACED ( 0 160000 ) N ;
    - core_ld0_valid + NET core_ld0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 72 ) + PLACED ( 200000 0 ) N ;
    - core_ld1_valid + NET core_ld1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -24 ) ( 72 24 ) + PLACED ( 0 165000 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -72 -24 ) ( 0 24 ) + PLACED ( 776775 160000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 0 ) ( 24 72 ) + PLACED ( 500000 0 ) N ;
END PINS
END DESIGN

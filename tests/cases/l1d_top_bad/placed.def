# Breaks the top floorplan rules: a 14.04 um spine, u_bank5 not mirrored, core_ld0_valid on the south edge,
# no east hub or south strip region, and a west hub register outside its region
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 617328 315630 ) ;
REGIONS 1 ;
    - west_hub ( 1080 112320 ) ( 41080 206820 ) ;
END REGIONS
COMPONENTS 10 ;
    - u_bank0 l1d_bank + FIXED ( 51408 167670 ) N ;
    - u_bank1 l1d_bank + FIXED ( 182736 167670 ) N ;
    - u_bank2 l1d_bank + FIXED ( 314064 167670 ) N ;
    - u_bank3 l1d_bank + FIXED ( 445392 167670 ) N ;
    - u_bank4 l1d_bank + FIXED ( 51408 46710 ) FS ;
    - u_bank5 l1d_bank + FIXED ( 182736 46710 ) N ;
    - u_bank6 l1d_bank + FIXED ( 314064 46710 ) FS ;
    - u_bank7 l1d_bank + FIXED ( 445392 46710 ) FS ;
    - u_west_hub.drained_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 150000 ) N ;
    - u_west_hub.u_load0.valid_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 30000 290000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 166000 ) N ;
    - core_ld0_valid + NET core_ld0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 200000 0 ) N ;
    - core_ld1_valid + NET core_ld1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 170000 ) N ;
    - l2_req_valid + NET l2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 617328 160000 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 500000 0 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + PLACED ( 100000 0 ) N ;
END PINS
GROUPS 1 ;
    - west_hub_cells u_west_hub.drained_q$_SDFF_PP0_ u_west_hub.u_load0.valid_q$_SDFF_PP0_ + REGION west_hub ;
END GROUPS
END DESIGN

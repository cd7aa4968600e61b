VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1d_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 121176 99360 ) ;
COMPONENTS 22 ;
    - u_data0.u_macro fakeram_256x64 + PLACED ( 1080 7560 ) N ;
    - u_data1.u_macro fakeram_256x64 + PLACED ( 1080 49560 ) FN ;
    - u_data2.u_macro fakeram_256x64 + PLACED ( 103356 7560 ) N ;
    - u_data3.u_macro fakeram_256x64 + PLACED ( 103356 49560 ) N ;
    - u_tag0.u_macro fakeram_32x46 + PLACED ( 54486 16470 ) N ;
    - u_tag1.u_macro fakeram_32x46 + PLACED ( 54486 27670 ) N ;
    - u_tag2.u_macro fakeram_32x46 + PLACED ( 60588 16470 ) FN ;
    - u_tag3.u_macro fakeram_32x46 + PLACED ( 60588 27670 ) FN ;
    - u_valid.u_macro fakeram7_256x32 + PLACED ( 52218 42660 ) N ;
    - u_missrec.u_macro fakeram_32x46 + PLACED ( 60588 73440 ) FN ;
    - halo_intruder BUFx2_ASAP7_75t_R + PLACED ( 18000 20000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 32000 60000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 34000 60000 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 36000 60000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 38000 60000 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 42000 60000 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 44000 60000 ) N ;
    - gate_0 ICGx1_ASAP7_75t_R + PLACED ( 30000 80000 ) N ;
    - gate_1 ICGx1_ASAP7_75t_R + PLACED ( 32000 80000 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 34000 80000 ) N ;
END COMPONENTS
PINS 11 ;
    - ld0_valid + NET ld0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 30000 99341 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 60000 19 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 70000 99341 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 70500 99341 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 71000 99341 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 71500 99341 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 73000 99341 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 73500 99341 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 74000 99341 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 74500 99341 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -19 ) ( 12 19 )
        + FIXED ( 72000 99341 ) N ;
END PINS
NETS 13 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - flop_3_qn ( flop_3 QN ) ( flop_4 SI ) + USE SIGNAL ;
    - flop_4_qn ( flop_4 QN ) ( flop_5 SI ) + USE SIGNAL ;
    - flop_5_qn ( flop_5 QN ) ( flop_6 SI ) + USE SIGNAL ;
    - scan_out[3] ( flop_6 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( gate_0 SE ) + USE SIGNAL ;
    - gate_1_test ( tie_0 L ) ( gate_1 SE ) + USE SIGNAL ;
END NETS
END DESIGN

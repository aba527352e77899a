VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 145000 ) ( 116000 145000 ) ( 116000 72000 ) ( 232000 72000 ) ( 232000 0 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 4222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 69930 FS DO 4222 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2052 142560 N DO 2074 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_input\[0\].u_queue_manager.u_ram.u_macro fakeram7_256x34 + FIXED ( 2052 80000 ) N + HALO 2000 2000 2000 2000 ;
    - g_input\[1\].u_queue_manager.u_ram.u_macro fakeram7_256x34 + FIXED ( 40000 90000 ) E ;
    - g_input\[8\].u_queue_manager.u_ram.u_macro fakeram7_256x34 + FIXED ( 60000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - g_input\[9\].u_queue_manager.u_ram.u_macro fakeram7_256x34 + FIXED ( 66000 10000 ) FN + HALO 2000 2000 2000 2000 ;
    - u_control.req_in SDFHx1_ASAP7_75t_R + PLACED ( 69000 20000 ) N ;
    - u_control.ack_seen SDFHx1_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;
END COMPONENTS
PINS 5 ;
    - arr_valid[9] + NET arr_valid[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 120000 ) N ;
    - deq_valid[3] + NET deq_valid[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 50000 100 ) N ;
    - deq_valid[12] + NET deq_valid[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 150000 71900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 30000 ) N ;
    - ctl_ack + NET ctl_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -100 ) ( 12 100 )
        + FIXED ( 80000 100 ) N ;
END PINS
NETS 1 ;
    - ctl_ack ( PIN ctl_ack ) ( u_control.ack_seen QN ) + USE SIGNAL
      + ROUTED M8 ( 80000 100 ) ( 80000 20000 ) ;
END NETS
END DESIGN

# A layout that breaks the link register rule on purpose: the core reset's synchronizer,
# whose second stage gates both fill_ready and drain_valid, sits under fill_ready, 25 um
# from drain_valid, the port at which the plan's rule judges it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 205362 136890 ) ;
COMPONENTS 5 ;
    - u_core_reset.second_stage SDFHx1_ASAP7_75t_R + PLACED ( 79950 135270 ) N ;
    - u_fill.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 78000 134190 ) N ;
    - u_drain.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 104000 134190 ) N ;
    - fill_gate AND2x2_ASAP7_75t_R + PLACED ( 80000 133110 ) N ;
    - drain_gate AND2x2_ASAP7_75t_R + PLACED ( 106000 133110 ) N ;
END COMPONENTS
PINS 2 ;
    - fill_ready + NET fill_ready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -35 ) ( 12 35 ) + PLACED ( 80652 136848 ) N ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -35 ) ( 12 35 ) + PLACED ( 106384 136855 ) N ;
END PINS
NETS 5 ;
    - core_rst_sync ( u_core_reset.second_stage QN ) ( fill_gate A ) ( drain_gate A ) + USE SIGNAL ;
    - ready_q ( u_fill.ready_q QN ) ( fill_gate B ) + USE SIGNAL ;
    - valid_q ( u_drain.valid_q QN ) ( drain_gate B ) + USE SIGNAL ;
    - fill_ready ( PIN fill_ready ) ( fill_gate Y ) + USE SIGNAL ;
    - drain_valid ( PIN drain_valid ) ( drain_gate Y ) + USE SIGNAL ;
END NETS
END DESIGN

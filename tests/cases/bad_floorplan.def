# A layout that breaks the floorplan and scan targets on purpose: a square die, an
# input bank upright, a register file with an M5 track through its pins and a supply
# strap 0.5 um from them, a fill pin on the west edge, the clock pin mid-south, supply
# pins on M8 and one chain of two flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glb_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 150000 ) ;
ROW ROW_1 asap7sc7p5t 1080 60000 N DO 2000 BY 1 STEP 54 0 ;
TRACKS X 12 DO 3125 STEP 48 LAYER M5 ;
COMPONENTS 5 ;
    - u_input.gen_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 10000 1104 ) N + HALO 2000 2000 2000 2000 ;
    - u_weight.gen_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 34720 1104 ) N + HALO 2000 2000 2000 2000 ;
    - u_psum.gen_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 48000 98256 ) N + HALO 5000 2000 2000 2000 ;
    - chain_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - chain_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75000 0 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 90000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 50000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 52000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M8 ( 0 0 ) ( 1600 1600 ) + FIXED ( 10000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M8 ( 0 0 ) ( 1600 1600 ) + FIXED ( 20000 10000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 47440 1000 ) ( 47440 140000 ) ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( chain_a CLK ) ( chain_b CLK ) + USE CLOCK ;
    - fill_valid ( PIN fill_valid ) ( chain_a D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - link ( chain_a QN ) ( chain_b SI ) ( chain_b D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_b QN ) + USE SIGNAL ;
    - unused ( chain_b SE ) + USE SIGNAL ;
END NETS
END DESIGN

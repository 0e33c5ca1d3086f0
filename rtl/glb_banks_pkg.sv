// Bank organization of glb_tile: four 256x64 banks in each of the input and weight buffets

package glb_banks_pkg;

  localparam bit WIDE_BANKS = 1'b0;

endpackage

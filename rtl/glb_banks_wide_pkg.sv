// Bank organization of glb_tile_wide: two 256x128 banks in each of the input and weight buffets
// Only the derivative's design file reads this package, in place of rtl/glb_banks_pkg.sv.

package glb_banks_pkg;

  localparam bit WIDE_BANKS = 1'b1;

endpackage

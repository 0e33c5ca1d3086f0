# Revision 2 in spare gates

# Each gate names its spare function, the net whose driver picks the island, its input pins
# and the pins that it takes over. A signal is net:NAME, pin:INSTANCE/PIN (the net on a pin),
# before:PORT (the net ahead of an output port's buffer), after:PORT (the net behind an input
# port's buffer) or gate:NAME (a patch gate's output, the flop's QN). The nets are those of
# synthesis, which places and repairs keep at their drivers.
#
# Every input is found before any pin moves, so a signal named by a pin that a gate takes
# over is the net that the pin had in revision 1.
#
# DRAIN_STALL, held in a spare flop as in the RTL (D = drain_valid & ~drain_ready |
# rst_n & drain_stall & ~(write_status & wdata[4]), where the drain_valid port already
# carries rst_n). _014476_ is the sequencer's reset, high in reset. The clear is formed from
# the register word's decode, the write and valid flops and the write data, because the one
# net of write_status, inverted, runs on the held layers. drain_ready has no minimum input
# delay and passes two delay cells, since with one the flop kept 3.9 ps of hold at FF
# (run 87). The clear is formed beside the sequencer and buffered to the drain link, because
# write_status and the write data drawn across the tile had 0.47 ns of slew and missed setup
# into DONE (run 87).
# STATUS bit 4 is folded into the read mux ahead of u_cdc.response_hold[4], where _014587_ is
# high unless the word is STATUS and _049627_/A1 takes the inverse of bit 4 of the read data.
# ID bits 9:8 of read_data keep their synthesized gates, whose outputs are masked and merged
# with the ID read instead: bit 8's gate gives response | ID read, and a response never
# coincides with an ID read, so its output and no ID read is the plain response term. Bit 9's
# gate gives the response term, to which the ID read is added. _014547_ is low on an ID read.
# Routed this way, the response flops' pins keep their wires.
set meco_gates {
    stall_ready_late delay before:drain_valid {A after:drain_ready} {}
    stall_ready_later delay before:drain_valid {A gate:stall_ready_late} {}
    stall_valid_n inv before:drain_valid {A before:drain_valid} {}
    stall_write_bit nor net:_014587_ {A net:_014587_ B pin:u_cdc.register_wdata[4]$_DFFE_PP_/QN} {}
    stall_write_access nor net:_014587_ {A pin:u_cdc.register_write$_DFFE_PP_/QN B pin:u_cdc.register_valid$_DFF_P_/QN} {}
    stall_clear_n nand net:_014587_ {A gate:stall_write_bit B gate:stall_write_access} {}
    stall_clear_late buf net:_014587_ {A gate:stall_clear_n} {}
    stall_kept nor before:drain_valid {A net:_014476_ B gate:stall} {}
    stall_kept_n nand before:drain_valid {A gate:stall_kept B gate:stall_clear_late} {}
    stall_next oai before:drain_valid {A1 gate:stall_valid_n A2 gate:stall_ready_later B gate:stall_kept_n} {}
    stall flop before:drain_valid {D gate:stall_next} {}
    status_bit_n oai pin:_049627_/A1 {A1 net:_014587_ A2 gate:stall B pin:_049627_/A1} {}
    status_bit inv pin:_049627_/A1 {A gate:status_bit_n} {_049627_/A1}
    id_bit8_n nand pin:u_ahb.read_data[8]$_DFF_P_/D {A pin:u_ahb.read_data[8]$_DFF_P_/D B net:_014547_} {}
    id_bit8 inv pin:u_ahb.read_data[8]$_DFF_P_/D {A gate:id_bit8_n} {u_ahb.read_data[8]$_DFF_P_/D}
    id_bit9_n inv pin:u_ahb.read_data[9]$_DFF_P_/D {A pin:u_ahb.read_data[9]$_DFF_P_/D} {}
    id_bit9 nand pin:u_ahb.read_data[9]$_DFF_P_/D {A gate:id_bit9_n B net:_014547_} {u_ahb.read_data[9]$_DFF_P_/D}
}

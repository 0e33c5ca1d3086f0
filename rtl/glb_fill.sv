// Fill link

module glb_fill
  import glb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [1:0]           fill_tag,
  input  logic [BEAT_BITS-1:0] fill_data,

  output logic                 input_valid,
  output logic                 weight_valid,
  output logic                 psum_valid,
  output logic                 beat_high,
  output logic [BEAT_BITS-1:0] beat_data,
  input  logic                 input_take,
  input  logic                 weight_take,
  input  logic                 psum_take,
  output logic                 tag_error
);

  logic                 ready_q;
  logic                 accept;
  logic                 store;
  logic                 taken;
  logic [2:0]           high_next;
  logic                 accept_high;

  // Both beat registers load from the pins. The skid register catches the beat that arrives
  // while the head waits, so that fill_ready can come from a flop.
  logic                 head_valid;
  logic [1:0]           head_tag;
  logic                 head_high;
  logic [BEAT_BITS-1:0] head_data;
  logic                 skid_valid;
  logic [1:0]           skid_tag;
  logic                 skid_high;
  logic [BEAT_BITS-1:0] skid_data;

  // Accept a beat and drop the reserved tag
  assign accept = fill_valid & ready_q;
  assign store = accept & (fill_tag != TAG_RESERVED);

  // Pair the halves of each tag in the order of acceptance
  always_comb begin
    case (fill_tag)
      TAG_INPUT: accept_high = high_next[0];
      TAG_WEIGHT: accept_high = high_next[1];
      TAG_PSUM: accept_high = high_next[2];
      default: accept_high = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_next <= '0;
    end else begin
      for (int tag = 0; tag < 3; tag++) begin
        if (store && fill_tag == 2'(tag)) begin
          high_next[tag] <= ~high_next[tag];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= accept & (fill_tag == TAG_RESERVED);
    end
  end

  // Offer the head beat to its buffet
  assign input_valid = head_valid & (head_tag == TAG_INPUT);
  assign weight_valid = head_valid & (head_tag == TAG_WEIGHT);
  assign psum_valid = head_valid & (head_tag == TAG_PSUM);
  assign beat_high = head_high;
  assign beat_data = head_data;
  assign taken = input_take | weight_take | psum_take;

  // Move the beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!head_valid || taken) begin
      head_valid <= skid_valid | store;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | store;
    end
  end

  // Capture the pins into a free register
  // The data registers load without regard to the valid flags, which alone say what is held.
  always_ff @(posedge clk) begin
    if (!head_valid || taken) begin
      head_tag <= skid_valid ? skid_tag : fill_tag;
      head_high <= skid_valid ? skid_high : accept_high;
      head_data <= skid_valid ? skid_data : fill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_tag <= fill_tag;
      skid_high <= accept_high;
      skid_data <= fill_data;
    end
  end

  // Offer room while the skid register stays free
  // fill_ready leaves this flop through an AND with the synchronized core reset, so that it is low from the edge that
  // asserts the reset, one edge before this flop is cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else if (!head_valid || taken) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~(skid_valid | store);
    end
  end

  assign fill_ready = ready_q & rst_n;

  no_skid_overwrite: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    store |-> !skid_valid
  );

endmodule

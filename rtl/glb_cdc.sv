// Register access crossing

module glb_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic [31:0] response_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        register_valid,
  output logic        register_write,
  output logic [9:0]  register_word,
  output logic [31:0] register_wdata,
  input  logic [31:0] register_rdata
);

  localparam int ENTRY_WIDTH = 43;

  // Fabric side
  logic [ENTRY_WIDTH-1:0] entries [4];
  logic [2:0]             write_pointer;
  logic [2:0]             write_pointer_next;
  logic [2:0]             write_gray;
  logic [2:0]             read_gray_synced;
  logic                   full;
  logic                   push;
  logic                   response_toggle_synced;
  logic                   response_toggle_seen;

  // Core side
  logic [2:0]             read_pointer;
  logic [2:0]             read_pointer_next;
  logic [2:0]             read_gray;
  logic [2:0]             write_gray_synced;
  logic                   empty;
  logic                   pop;
  logic                   response_toggle;
  logic [31:0]            response_hold;

  // Push an access while the FIFO has room
  assign full = write_gray == {~read_gray_synced[2:1], read_gray_synced[0]};
  assign request_ready = ~full;
  assign push = request_valid & ~full;
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge fab_clk) begin
    if (push) begin
      entries[write_pointer[1:0]] <= {request_write, request_word, request_wdata};
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Synchronize the pointers
  sync_2ff #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Pop one access a cycle into the register port
  // The entry is stable here, because it was written before its pointer began to cross.
  assign empty = read_gray == write_gray_synced;
  assign pop = ~empty;
  assign read_pointer_next = read_pointer + 3'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      register_valid <= 1'b0;
    end else begin
      register_valid <= pop;
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      {register_write, register_word, register_wdata} <= entries[read_pointer[1:0]];
    end
  end

  // Hold the read data and toggle the response flag
  always_ff @(posedge core_clk) begin
    if (register_valid & ~register_write) begin
      response_hold <= register_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      response_toggle <= 1'b0;
    end else if (register_valid & ~register_write) begin
      response_toggle <= ~response_toggle;
    end
  end

  // Turn each change of the flag into a response pulse
  sync_2ff #(
    .WIDTH (1)
  ) u_response_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (response_toggle),
    .q     (response_toggle_synced)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      response_toggle_seen <= 1'b0;
    end else begin
      response_toggle_seen <= response_toggle_synced;
    end
  end

  assign response_valid = response_toggle_synced ^ response_toggle_seen;
  assign response_data = response_hold;

endmodule

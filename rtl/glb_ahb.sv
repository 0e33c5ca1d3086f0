// AHB-Lite register slave

module glb_ahb #(
  parameter int N_COL = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // The low bit only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h474c_0100 | 32'(N_COL);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CYCLES = 10'd4;
  localparam logic [9:0] WORD_MAC_CYCLES = 10'd5;
  localparam logic [9:0] WORD_LAST = 10'd5;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_REQUEST,
    READ_WAIT,
    READ_DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  state_t      decoded;
  logic        core_reachable;
  logic        transfer;
  logic        complete;
  logic [9:0]  word;
  logic        read_only;
  logic        illegal;
  logic        id_read;
  logic        response_taken;
  logic        error;
  logic [31:0] read_data;

  // The crossing's reset is retimed in this domain, so its ready changes only at an edge.
  assign core_reachable = core_ready;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign read_only = (word == WORD_ID) | (word == WORD_CYCLES) | (word == WORD_MAC_CYCLES);
  assign illegal = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00) | (word > WORD_LAST) | (ahb_hwrite & read_only)
                 | (~core_reachable & (word != WORD_ID));
  assign id_read = ~ahb_hwrite & (word == WORD_ID);

  always_comb begin
    if (illegal) begin
      decoded = ERROR_FIRST;
    end else if (id_read) begin
      decoded = IDLE;
    end else if (ahb_hwrite) begin
      decoded = WRITE;
    end else begin
      decoded = READ_REQUEST;
    end
  end

  // Finish the data phase
  assign response_taken = (state == READ_WAIT) & core_reachable & response_valid;

  always_comb begin
    case (state)
      IDLE:         complete = 1'b1;
      WRITE:        complete = core_reachable & request_ready;
      READ_DONE:    complete = 1'b1;
      ERROR_LAST:   complete = 1'b1;
      default:      complete = 1'b0;
    endcase
  end

  always_comb begin
    if (complete) begin
      state_next = transfer ? decoded : IDLE;
    end else if (state == ERROR_FIRST) begin
      state_next = ERROR_LAST;
    end else if (~core_reachable) begin
      state_next = ERROR_FIRST;
    end else if ((state == READ_REQUEST) & request_ready) begin
      state_next = READ_WAIT;
    end else if (response_taken) begin
      state_next = READ_DONE;
    end else begin
      state_next = state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Capture the address of a core register access
  always_ff @(posedge clk) begin
    if (transfer & complete) begin
      request_word <= word;
    end
  end

  // Load the read data for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (transfer & complete & ~illegal & id_read) begin
      read_data <= ID_VALUE;
    end else if (response_taken) begin
      read_data <= response_data;
    end else begin
      read_data <= '0;
    end
  end

  // Request the access through the crossing
  assign request_valid = ((state == WRITE) | (state == READ_REQUEST)) & core_reachable;
  assign request_write = state == WRITE;
  assign request_wdata = ahb_hwdata;

  // Drive the bus, idle while in reset
  assign error = (state == ERROR_FIRST) | (state == ERROR_LAST);
  assign ahb_hreadyout = complete | ~rst_n;
  assign ahb_hresp = error & rst_n;
  assign ahb_hrdata = read_data & {32{rst_n}};

endmodule

// glb_tile reference model

package glb_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Buffet capacities in lines
  localparam int INPUT_LINES = 256;
  localparam int WEIGHT_LINES = 256;
  localparam int PSUM_LINES = 128;

  // Fill tags
  localparam logic [1:0] TAG_INPUT = 2'd0;
  localparam logic [1:0] TAG_WEIGHT = 2'd1;
  localparam logic [1:0] TAG_PSUM = 2'd2;
  localparam logic [1:0] TAG_RESERVED = 2'd3;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SHAPE = 12'h00C;
  localparam logic [11:0] REG_CYCLES = 12'h010;
  localparam logic [11:0] REG_MAC_CYCLES = 12'h014;

  // STATUS bits
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_DONE = 32'h2;
  localparam logic [31:0] STATUS_TAG_ERROR = 32'h4;
  localparam logic [31:0] STATUS_SHAPE_ERROR = 32'h8;

  localparam logic [31:0] SHAPE_FIELDS = 32'h000F_FF3F;

  typedef logic [255:0] line_t;

  typedef struct {
    logic [1:0] tag;
    line_t data;
  } fill_line_t;

  // Register values

  function automatic logic [31:0] id_value(int columns);
    return 32'h474C_0100 | 32'(columns);
  endfunction

  function automatic logic [31:0] shape_word(int width, int height, int groups);
    logic [31:0] word;
    word = '0;
    word[5:0] = width[5:0];
    word[15:8] = height[7:0];
    word[19:16] = groups[3:0];
    return word;
  endfunction

  // Lines for one weight tap or one partial-sum pixel
  function automatic int lines_per_pixel(int columns);
    return columns > 8 ? 2 : 1;
  endfunction

  function automatic int max_width(int columns);
    return 32 / lines_per_pixel(columns);
  endfunction

  // L0 credits of each column group
  localparam int L0_CREDITS = 8;

  // Link timing fixed by the interface, in core cycles after a command issues
  localparam int SHRINK_AFTER_READ = 2;
  localparam int HALF_AFTER_SHRINK = 1;
  localparam int READY_AFTER_HALF = 1;
  localparam int DRAIN_OFFER_AFTER_READ = 5;

  // Cycles by which fill_ready may lead the low half of a row's last drain line, after a hold at a
  // full partial-sum buffet
  function automatic int psum_room_lead();
    return DRAIN_OFFER_AFTER_READ - (SHRINK_AFTER_READ + HALF_AFTER_SHRINK + READY_AFTER_HALF);
  endfunction

  // Cycles that weight reads take from the link while an idle tile takes a started job's weights.
  // Each column group reads one line for each of its L0 credits, and 9GL > 8L for every legal G,
  // so each read finds the next line's low half due.
  function automatic int weight_start_stalls(int columns);
    return L0_CREDITS * lines_per_pixel(columns);
  endfunction

  function automatic bit shape_legal(logic [31:0] word, int columns);
    int width;
    int height;
    int groups;
    width = int'(word[5:0]);
    height = int'(word[15:8]);
    groups = int'(word[19:16]);
    return width >= 1 && width <= max_width(columns) && height >= 1 && groups >= 1 && groups <= 8;
  endfunction

  function automatic logic [31:0] shape_read(logic [31:0] word);
    return word & SHAPE_FIELDS;
  endfunction

  function automatic bit is_register(logic [11:0] address);
    return address == REG_ID || address == REG_CTRL || address == REG_STATUS ||
           address == REG_SHAPE || address == REG_CYCLES || address == REG_MAC_CYCLES;
  endfunction

  function automatic bit is_read_only(logic [11:0] address);
    return address == REG_ID || address == REG_CYCLES || address == REG_MAC_CYCLES;
  endfunction

  // Seeded generator (xorshift64*), so that every simulator draws the same data

  class glb_rng;
    logic [63:0] state;

    function new(int seed, int stream);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3) ^ (64'(stream) << 32);
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function logic [31:0] word();
      logic [63:0] value;
      value = next();
      return value[63:32];
    endfunction

    // Draw an integer in lo..hi
    function int range(int lo, int hi);
      logic [63:0] value;
      if (hi <= lo)
        return lo;
      value = next();
      return lo + int'(value[62:32]) % (hi - lo + 1);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int i = 0; i < 4; i++)
        value[64*i +: 64] = next();
      return value;
    endfunction

    // Bytes at the ends of the INT8 range and around zero
    function logic [7:0] extreme_byte();
      case (range(0, 5))
        0: return 8'h80;
        1: return 8'h7F;
        2: return 8'hFF;
        3: return 8'h81;
        4: return 8'h01;
        default: return 8'h00;
      endcase
    endfunction

    function line_t extreme_line();
      line_t value;
      for (int i = 0; i < 32; i++)
        value[8*i +: 8] = extreme_byte();
      return value;
    endfunction

    // Sums close to the INT32 limits, so that the modulo wrap is exercised
    function line_t extreme_psum_line();
      line_t value;
      for (int i = 0; i < 8; i++) begin
        case (range(0, 3))
          0: value[32*i +: 32] = 32'h7FFF_FFFF - 32'(range(0, 2000000));
          1: value[32*i +: 32] = 32'h8000_0000 + 32'(range(0, 2000000));
          2: value[32*i +: 32] = 32'(range(-3000, 3000));
          default: value[32*i +: 32] = word();
        endcase
      end
      return value;
    endfunction
  endclass

  // One convolution job: its lines as filled, and the lines that it must drain.
  // A weight tap or a partial-sum pixel takes one line for every 8 columns, line j
  // holding columns 8j to 8j+7.

  class glb_job;
    int id;
    int groups;
    int height;
    int width;
    int columns;
    int lines;
    line_t weight[];
    line_t activation[];
    line_t psum[];

    // Data kinds: 0 random, 1 extreme bytes and sums
    function new(int id, int groups, int height, int width, int columns, glb_rng rng, int kind);
      this.id = id;
      this.groups = groups;
      this.height = height;
      this.width = width;
      this.columns = columns;
      lines = lines_per_pixel(columns);
      weight = new[9 * groups * lines];
      activation = new[(height + 2) * (width + 2)];
      psum = new[height * width * lines];
      foreach (weight[i])
        weight[i] = kind == 1 ? rng.extreme_line() : rng.line();
      foreach (activation[i])
        activation[i] = kind == 1 ? rng.extreme_line() : rng.line();
      foreach (psum[i])
        psum[i] = kind == 1 ? rng.extreme_psum_line() : rng.line();
    endfunction

    function logic [31:0] shape();
      return shape_word(width, height, groups);
    endfunction

    function int weight_index(int group, int row, int tap, int line);
      return (3 * (3 * group + row) + tap) * lines + line;
    endfunction

    function int psum_index(int y, int x, int line);
      return (y * width + x) * lines + line;
    endfunction

    function int input_index(int row, int column);
      return row * (width + 2) + column;
    endfunction

    function int mac_cycles();
      return height * 3 * groups * width * 3;
    endfunction

    function longint macs();
      return longint'(height) * width * columns * 4 * groups * 9;
    endfunction

    function int fill_line_count();
      return weight.size() + activation.size() + psum.size();
    endfunction

    // out[y][x][c] = psum[y][x][c] + sum of in[y+r][x+s][4g+m] * wt[c][4g+m][r][s], modulo 2^32
    function line_t out_line(int y, int x, int line);
      line_t result;
      logic [31:0] sum;
      int pixel;
      int coefficient;
      line_t in_line;
      line_t wt_line;
      result = psum[psum_index(y, x, line)];
      for (int c = 0; c < 8 && 8 * line + c < columns; c++) begin
        sum = result[32*c +: 32];
        for (int g = 0; g < groups; g++) begin
          for (int r = 0; r < 3; r++) begin
            for (int s = 0; s < 3; s++) begin
              in_line = activation[input_index(y + r, x + s)];
              wt_line = weight[weight_index(g, r, s, line)];
              for (int m = 0; m < 4; m++) begin
                pixel = int'($signed(in_line[32*g + 8*m +: 8]));
                coefficient = int'($signed(wt_line[32*c + 8*m +: 8]));
                sum = sum + 32'(pixel * coefficient);
              end
            end
          end
        end
        result[32*c +: 32] = sum;
      end
      return result;
    endfunction

    // Lines in the order that the fill link requires
    function void fill_order(ref fill_line_t order[$]);
      for (int t = 0; t < weight.size(); t++)
        order.push_back('{TAG_WEIGHT, weight[t]});
      for (int x = 0; x < width * lines; x++)
        order.push_back('{TAG_PSUM, psum[x]});
      for (int row = 0; row < 3; row++)
        for (int x = 0; x < width + 2; x++)
          order.push_back('{TAG_INPUT, activation[input_index(row, x)]});
      for (int y = 1; y < height; y++) begin
        for (int x = 0; x < width * lines; x++)
          order.push_back('{TAG_PSUM, psum[y * width * lines + x]});
        for (int x = 0; x < width + 2; x++)
          order.push_back('{TAG_INPUT, activation[input_index(y + 2, x)]});
      end
    endfunction
  endclass

  // Lines of a sequence that fit into empty buffets before the first one that must wait
  function automatic int lines_that_fit(ref fill_line_t lines[$]);
    int used[4];
    int capacity[4];
    capacity[TAG_INPUT] = INPUT_LINES;
    capacity[TAG_WEIGHT] = WEIGHT_LINES;
    capacity[TAG_PSUM] = PSUM_LINES;
    capacity[TAG_RESERVED] = 1 << 30;
    used = '{default: 0};
    foreach (lines[i]) begin
      if (used[lines[i].tag] == capacity[lines[i].tag])
        return i;
      used[lines[i].tag]++;
    end
    return lines.size();
  endfunction

endpackage

package dmr_reference_pkg;

  localparam int NODES = 5;
  localparam int CHANNELS = 3;
  localparam int GRID_COLUMNS = 26;
  localparam int ENTRIES = 512;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // timing rules of the engine, in clk cycles
  localparam int LINE_PASS_CYCLES = 420;
  localparam int REWIND_CYCLES = 16;
  localparam int ENABLE_CYCLES = 600;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_WIDTH = 16'h0008;
  localparam logic [15:0] ADDR_HEIGHT = 16'h000c;
  localparam logic [15:0] ADDR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_CONFIG = 16'h0014;
  localparam logic [15:0] ADDR_ID = 16'h0018;
  localparam logic [15:0] ADDR_NODE = 16'h0020;
  localparam logic [15:0] ADDR_RECIP = 16'h0040;
  localparam logic [15:0] ADDR_GRID = 16'h4000;
  localparam logic [15:0] ADDR_EXCEPTION = 16'ha000;

  // product d3a1, revision 1.2
  localparam logic [31:0] ID_VALUE = {16'hd3a1, 8'h00, 4'd1, 4'd2};

  localparam int STATUS_FRAME_UNCORRECTED = 8;
  localparam int STATUS_LINE_INCOMPLETE = 9;
  localparam int STATUS_NODE_ORDER = 10;
  localparam int STATUS_EXC_STALE = 11;
  localparam int STATUS_OUT_OF_FRAME = 12;
  localparam int STATUS_CLAMPED = 13;

  class dmr_reference;

    bit [127:0] grid [6][256];
    bit [127:0] exceptions [ENTRIES];
    bit grid_known [6][256];
    bit exceptions_known [ENTRIES];
    bit [127:0] staging;

    // programmed registers
    bit enable;
    bit update;
    int width_reg;
    int height_reg;
    int count_reg;
    int node_reg [NODES];
    int recip_reg [NODES-1];
    bit [13:8] sticky;
    bit [13:8] sticky_unsure;

    // shadows seen by the pixel path
    int width;
    int height;
    int count;
    int node [NODES];
    int recip [NODES-1];

    // line-0 pass and queue rewind: done for certain from hi, not done before lo
    longint line0_lo;
    longint line0_hi;
    longint queue_lo;
    longint queue_hi;

    // frame position and state
    bit frame_started;
    bit frame_corrected;
    bit correcting;
    bit frame_open;
    longint correcting_since;
    int x;
    int y;
    longint line_start_cycle;
    int exc_next;
    int weights [64][4];
    int column_values [GRID_COLUMNS][NODES][CHANNELS];
    int values_line;

    // outcome counters
    int corrected_pixels;
    int exception_hits;
    int frames_corrected;
    int frames_uncorrected;
    int saturated_high;
    int saturated_low;
    string problem;

    function new();
      for (int p = 0; p < 64; p++) begin
        weights[p][0] = round_div((64 - p) * (64 - p) * (64 - p), 384);
        weights[p][1] = round_div(3 * p * p * p - 384 * p * p + 1048576, 384);
        weights[p][3] = round_div(p * p * p, 384);
        weights[p][2] = 4096 - weights[p][0] - weights[p][1] - weights[p][3];
      end
      reset();
    endfunction

    static function int round_div(int numerator, int denominator);
      return (2 * numerator + denominator) / (2 * denominator);
    endfunction

    static function int reset_node(int n);
      return (1023 * n * 2 + (NODES - 1)) / (2 * (NODES - 1));
    endfunction

    function void reset();
      enable = 0;
      update = 0;
      width_reg = 1440;
      height_reg = 3200;
      count_reg = 0;
      for (int n = 0; n < NODES; n++)
        node_reg[n] = reset_node(n);
      for (int k = 0; k < NODES - 1; k++)
        recip_reg[k] = reciprocal(node_reg[k], node_reg[k+1]);
      sticky = '0;
      sticky_unsure = '0;
      staging = '0;
      copy_shadows(0);
      line0_lo = NEVER;
      line0_hi = NEVER;
      queue_lo = NEVER;
      queue_hi = NEVER;
      frame_started = 0;
      frame_corrected = 0;
      correcting = 0;
      frame_open = 0;
      correcting_since = 0;
      x = 0;
      y = 0;
      line_start_cycle = -NEVER;
      exc_next = 0;
      values_line = -1;
    endfunction

    static function int reciprocal(int low, int high);
      int value;
      value = round_div(65536, high - low);
      return value > 65535 ? 65535 : value;
    endfunction

    function void copy_shadows(bit flag);
      width = width_reg;
      height = height_reg;
      count = count_reg;
      node = node_reg;
      recip = recip_reg;
      if (flag)
        for (int n = 0; n < NODES - 1; n++)
          if (node[n] >= node[n+1])
            sticky[STATUS_NODE_ORDER] = 1;
    endfunction

    // bus view

    static function bit is_grid(logic [15:0] address);
      return address >= ADDR_GRID && address < ADDR_EXCEPTION;
    endfunction

    static function bit is_exception(logic [15:0] address);
      return address >= ADDR_EXCEPTION && address < 16'hc000;
    endfunction

    static function bit is_register(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      return word <= ADDR_ID || (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
             || (word >= ADDR_RECIP && word < ADDR_RECIP + 4 * (NODES - 1));
    endfunction

    // registers whose every bit is read-only
    static function bit is_read_only(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      return word == ADDR_CONFIG || word == ADDR_ID;
    endfunction

    function bit locked();
      return enable;
    endfunction

    // expected response: 0 OKAY, 2 SLVERR
    function bit [1:0] response(logic [15:0] address, bit write);
      if (is_register(address))
        return write && is_read_only(address) ? 2'b10 : 2'b00;
      if ((is_grid(address) || is_exception(address)) && !locked())
        return 2'b00;
      return 2'b10;
    endfunction

    function bit [127:0] memory_word(logic [15:0] address);
      if (is_grid(address))
        return grid[(address - ADDR_GRID) >> 12][address[11:4]];
      return exceptions[(address - ADDR_EXCEPTION) >> 4];
    endfunction

    function void set_memory_word(logic [15:0] address, bit [127:0] word);
      values_line = -1;
      if (is_grid(address)) begin
        grid[(address - ADDR_GRID) >> 12][address[11:4]] = word;
        grid_known[(address - ADDR_GRID) >> 12][address[11:4]] = 1;
      end else begin
        exceptions[(address - ADDR_EXCEPTION) >> 4] = word;
        exceptions_known[(address - ADDR_EXCEPTION) >> 4] = 1;
      end
    endfunction

    // memory contents are unknown until written through the bus
    function bit memory_known(logic [15:0] address);
      if (is_grid(address))
        return grid_known[(address - ADDR_GRID) >> 12][address[11:4]];
      return exceptions_known[(address - ADDR_EXCEPTION) >> 4];
    endfunction

    function bit [31:0] status_word(bit busy, bit ready);
      bit [31:0] word;
      word = '0;
      word[0] = busy;
      word[1] = ready;
      word[2] = correcting;
      word[13:8] = sticky;
      return word;
    endfunction

    function bit [31:0] read_word(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      if (is_grid(address) || is_exception(address)) begin
        if (locked())
          return 0;
        return memory_word(address) >> (32 * address[3:2]);
      end
      case (word)
        ADDR_CTRL: return {30'b0, update, enable};
        ADDR_STATUS: return status_word(0, 0);
        ADDR_WIDTH: return width_reg;
        ADDR_HEIGHT: return height_reg;
        ADDR_COUNT: return count_reg;
        ADDR_CONFIG: return NODES;
        ADDR_ID: return ID_VALUE;
        default: ;
      endcase
      if (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
        return node_reg[(word - ADDR_NODE) >> 2];
      if (word >= ADDR_RECIP && word < ADDR_RECIP + 4 * (NODES - 1))
        return recip_reg[(word - ADDR_RECIP) >> 2];
      return 0;
    endfunction

    static function int clamp(longint value, int low, int high);
      if (value < low)
        return low;
      if (value > high)
        return high;
      return value;
    endfunction

    // a write carried out by the core; cycle_w and cycle_b are its W handshake and response edges
    function void write_word(logic [15:0] address, bit [31:0] data, longint cycle_w, longint cycle_b);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      if (is_grid(address) || is_exception(address)) begin
        if (locked())
          return;
        staging[32 * address[3:2] +: 32] = data;
        if (address[3:2] == 2'd3)
          set_memory_word(address, staging);
        return;
      end
      case (word)
        ADDR_CTRL: begin
          if (data[0] != enable)
            correcting_since = cycle_b;
          if (data[0] && !enable) begin
            line0_lo = cycle_w;
            line0_hi = cycle_b + ENABLE_CYCLES;
            queue_lo = cycle_w;
            queue_hi = cycle_b + ENABLE_CYCLES;
            correcting = 0;
          end
          if (!data[0] && enable) begin
            line0_lo = NEVER;
            line0_hi = NEVER;
            queue_lo = NEVER;
            queue_hi = NEVER;
            correcting = 0;
          end
          enable = data[0];
          if (data[1])
            update = 1;
        end
        ADDR_STATUS: sticky = sticky & ~data[13:8];
        ADDR_WIDTH: begin
          width_reg = clamp(data, 512, 1440);
          if (width_reg != data)
            sticky[STATUS_CLAMPED] = 1;
        end
        ADDR_HEIGHT: begin
          height_reg = clamp(data, 1, 3200);
          if (height_reg != data)
            sticky[STATUS_CLAMPED] = 1;
        end
        ADDR_COUNT: begin
          count_reg = clamp(data, 0, 512);
          if (count_reg != data)
            sticky[STATUS_CLAMPED] = 1;
        end
        default: ;
      endcase
      if (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
        node_reg[(word - ADDR_NODE) >> 2] = data[9:0];
      if (word >= ADDR_RECIP && word < ADDR_RECIP + 4 * (NODES - 1))
        recip_reg[(word - ADDR_RECIP) >> 2] = data[15:0];
    endfunction

    // a write that changes what a frame start does when it meets the frame start
    function bit write_meets_frame(logic [15:0] address, bit [31:0] data);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      if (word == ADDR_CTRL)
        return data[0] != enable || data[1];
      if (word == ADDR_WIDTH || word == ADDR_HEIGHT || word == ADDR_COUNT
          || (word >= ADDR_NODE && word < ADDR_NODE + 4 * NODES)
          || (word >= ADDR_RECIP && word < ADDR_RECIP + 4 * (NODES - 1)))
        return update;
      return 0;
    endfunction

    // engine readiness

    // 1 ready, 0 not ready, -1 undecided by the specification
    static function int resource_state(longint lo, longint hi, longint cycle);
      if (cycle >= hi)
        return 1;
      if (cycle < lo)
        return 0;
      return -1;
    endfunction

    function int ready_state(longint cycle);
      int line0;
      int queue;
      if (!enable)
        return 0;
      line0 = resource_state(line0_lo, line0_hi, cycle);
      queue = resource_state(queue_lo, queue_hi, cycle);
      if (line0 == 0 || queue == 0)
        return 0;
      if (line0 == 1 && queue == 1)
        return 1;
      return -1;
    endfunction

    // a STATUS read showed READY; done at the response at the latest
    function void observe_ready(bit ready, longint cycle_accept, longint cycle_response);
      if (ready && enable) begin
        if (line0_hi > cycle_response && line0_lo <= cycle_response)
          line0_hi = cycle_response;
        if (queue_hi > cycle_response && queue_lo <= cycle_response)
          queue_hi = cycle_response;
      end
    endfunction

    static function void restart(ref longint lo, ref longint hi, input longint done_lo, input longint done_hi);
      if (lo == NEVER)
        hi = done_hi;
      else if (done_hi > hi)
        hi = done_hi;
      lo = done_lo;
    endfunction

    static function void maybe_restart(ref longint lo, ref longint hi, input longint done_hi);
      if (hi == NEVER)
        return;
      if (done_hi > hi)
        hi = done_hi;
    endfunction

    // arithmetic

    function void compute_line(int line);
      int row;
      int phase;
      int sum;
      bit [127:0] word;
      row = line >> 6;
      phase = line & 63;
      for (int c = 0; c < GRID_COLUMNS; c++)
        for (int n = 0; n < NODES; n++)
          for (int ch = 0; ch < CHANNELS; ch++) begin
            sum = 0;
            for (int j = 0; j < 4; j++) begin
              word = grid[(row + j) % 6][((row + j) / 6) * GRID_COLUMNS + c];
              sum += weights[phase][j] * int'($signed(word[8 * (3 * n + ch) +: 8]));
            end
            column_values[c][n][ch] = (sum + 128) >>> 8;
          end
      values_line = line;
    endfunction

    function int surface(int column, int n, int ch);
      int c;
      int q;
      int sum;
      c = column >> 6;
      q = column & 63;
      sum = 0;
      for (int j = 0; j < 4; j++)
        sum += weights[q][j] * column_values[c + j][n][ch];
      return (sum + 2048) >>> 12;
    endfunction

    function int correct_channel(int code, int column, bit hit, bit [127:0] entry, int ch);
      int k;
      int offset;
      int fraction;
      int s0;
      int s1;
      int blended;
      int result;
      k = 0;
      for (int n = 1; n <= NODES - 2; n++)
        if (node[n] <= code)
          k++;
      offset = code - node[k];
      if (offset < 0)
        fraction = 0;
      else begin
        fraction = (offset * recip[k] + 8) >>> 4;
        if (fraction > 4096)
          fraction = 4096;
      end
      if (hit) begin
        s0 = int'($signed(entry[7 * (3 * k + ch) +: 7])) * 16;
        s1 = int'($signed(entry[7 * (3 * (k + 1) + ch) +: 7])) * 16;
      end else begin
        s0 = surface(column, k, ch);
        s1 = surface(column, k + 1, ch);
      end
      blended = s0 + (((s1 - s0) * fraction + 2048) >>> 12);
      result = 4 * code + ((blended + 8) >>> 4);
      if (result > 4095)
        saturated_high++;
      if (result < 0)
        saturated_low++;
      return clamp(result, 0, 4095);
    endfunction

    static function bit [35:0] plain(bit [29:0] data);
      return {data[29:20], 2'b00, data[19:10], 2'b00, data[9:0], 2'b00};
    endfunction

    // pixel path

    function void frame_start(longint cycle);
      int state;
      if (update) begin
        copy_shadows(1);
        update = 0;
      end
      frame_started = 1;
      frame_corrected = 0;
      correcting = 0;
      frame_open = 1;
      correcting_since = cycle;
      x = 0;
      y = 0;
      exc_next = 0;
      values_line = -1;
      line_start_cycle = cycle;
      if (enable) begin
        state = ready_state(cycle);
        if (state < 0)
          problem = $sformatf("frame start at cycle %0d meets an undecided line-0 pass (%0d..%0d) or queue rewind (%0d..%0d)",
                              cycle, line0_lo, line0_hi, queue_lo, queue_hi);
        if (state == 1) begin
          frame_corrected = 1;
          correcting = 1;
          line0_lo = NEVER;
          line0_hi = NEVER;
          queue_lo = NEVER;
          queue_hi = NEVER;
          frames_corrected++;
        end else begin
          sticky[STATUS_FRAME_UNCORRECTED] = 1;
          if (line0_lo == NEVER) begin
            line0_lo = cycle;
            line0_hi = cycle + ENABLE_CYCLES;
          end
          if (queue_lo == NEVER) begin
            queue_lo = cycle;
            queue_hi = cycle + ENABLE_CYCLES;
          end
          frames_uncorrected++;
        end
      end else
        frames_uncorrected++;
      if (frame_corrected && height == 1)
        restart(line0_lo, line0_hi, cycle + LINE_PASS_CYCLES, cycle + LINE_PASS_CYCLES);
    endfunction

    function void line_start(longint cycle);
      bit complete;
      complete = cycle - line_start_cycle >= LINE_PASS_CYCLES;
      line_start_cycle = cycle;
      if (y < 4095)
        y++;
      x = 0;
      if (!frame_started || y >= height)
        return;
      if (correcting && !complete) begin
        sticky[STATUS_LINE_INCOMPLETE] = 1;
        correcting = 0;
        correcting_since = cycle;
        restart(line0_lo, line0_hi, cycle, cycle + ENABLE_CYCLES);
        restart(queue_lo, queue_hi, cycle, cycle + ENABLE_CYCLES);
      end else if (frame_corrected && !correcting && !complete)
        sticky_unsure[STATUS_LINE_INCOMPLETE] = 1;
      if (y == height - 1 && enable) begin
        if (correcting)
          restart(line0_lo, line0_hi, cycle + LINE_PASS_CYCLES, cycle + LINE_PASS_CYCLES);
        else if (frame_corrected)
          maybe_restart(line0_lo, line0_hi, cycle + LINE_PASS_CYCLES);
      end
    endfunction

    // returns the corrected result in result, and 1 when the pixel is corrected
    function bit pixel(longint cycle, bit [29:0] data, bit first_of_frame, bit first_of_line,
                       output bit [35:0] result);
      bit in_frame;
      bit hit;
      bit [127:0] entry;
      int index;
      int code;
      if (first_of_frame)
        frame_start(cycle);
      else if (first_of_line)
        line_start(cycle);
      else if (x < 2047)
        x++;

      in_frame = frame_started && x < width && y < height;
      if (!in_frame)
        sticky[STATUS_OUT_OF_FRAME] = 1;
      result = plain(data);

      if (in_frame && x == width - 1 && y == height - 1) begin
        frame_open = 0;
        if (enable)
          restart(queue_lo, queue_hi, cycle + REWIND_CYCLES, cycle + REWIND_CYCLES);
      end

      if (!(frame_corrected && correcting && in_frame))
        return 0;

      hit = 0;
      entry = '0;
      if (exc_next < count) begin
        entry = exceptions[exc_next];
        index = y * width + x;
        if (int'(entry[127:105]) == index) begin
          hit = 1;
          exc_next++;
          exception_hits++;
        end else if (int'(entry[127:105]) < index) begin
          sticky[STATUS_EXC_STALE] = 1;
          exc_next++;
        end
      end

      if (values_line != y)
        compute_line(y);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        code = data[10 * (2 - ch) +: 10];
        result[12 * (2 - ch) +: 12] = 12'(correct_channel(code, x, hit, entry, ch));
      end
      corrected_pixels++;
      return 1;
    endfunction

  endclass

endpackage

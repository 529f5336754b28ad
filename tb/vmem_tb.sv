module vmem_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vmem_model::*;

  localparam int READ_BITS = LANES * 16;
  localparam int FILL_BITS = 64 * 16;

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] CTRL      = 12'h004;
  localparam logic [11:0] BORDER    = 12'h008;
  localparam logic [11:0] TILE0     = 12'h00C;
  localparam logic [11:0] TILE1     = 12'h010;
  localparam logic [11:0] FILL_POS  = 12'h014;
  localparam logic [11:0] STATUS    = 12'h018;
  localparam logic [11:0] ERR_COUNT = 12'h01C;
  localparam logic [31:0] ID_VALUE  = 32'h564D_0000 | 32'(LANES);

  // dut ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  pclk = 1'b0;
  logic                  presetn = 1'b1;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [8:0]            scan_in = '0;
  logic [8:0]            scan_out;
  logic                  req_valid = 1'b0;
  logic [23:0]           req_data = '0;
  logic                  fill_valid = 1'b0;
  logic [FILL_BITS-1:0]  fill_data = '0;
  logic                  fill_ready;
  logic                  rd_valid;
  logic [READ_BITS-1:0]  rd_data;
  logic                  rd_parity_error;
  logic                  apb_sel = 1'b0;
  logic                  apb_enable = 1'b0;
  logic                  apb_write = 1'b0;
  logic [11:0]           apb_addr = '0;
  logic [31:0]           apb_wdata = '0;
  logic [31:0]           apb_rdata;
  logic                  apb_ready;
  logic                  apb_slverr;

  vmem_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_parity_error (rd_parity_error),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr)
  );

  // run options
  string test_name = "shapes";
  int    seed = 1;
  real   period_ns = 0.909;
  int    max_cycles = 40000;
  logic  verbose = 1'b0;

  // clocks
  realtime clk_high, clk_low;
  realtime cycle_start = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    // a run may slow clk below pclk to exercise the handshakes the other way round
    void'($value$plusargs("clk_ns=%f", period_ns));
    clk_high = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk_low = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high;
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle_start = $realtime;

  // pclk is 10 ns with an offset, so its edges drift against clk
  initial begin
    #3.217;
    forever begin
      #5.0 pclk = 1'b1;
      #5.0 pclk = 1'b0;
    end
  end

  // failure reporting
  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, message);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string describe(logic [23:0] request);
    string shape_name;
    case (request[21:20])
      ROW:     shape_name = "row";
      COLUMN:  shape_name = "column";
      BLOCK:   shape_name = "block";
      default: shape_name = "block_t";
    endcase
    return $sformatf("%s tile %0d wrap %0d x0 %0d y0 %0d (req_data 0x%06h)", shape_name, request[22],
                     request[23], signed_coordinate(request[9:0]), signed_coordinate(request[19:10]), request);
  endfunction

  function automatic logic [1023:0] random_bits();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // configuration as the clk domain uses it; a write in flight or just done
  // lets a request see either the old or the new value
  config_t apb_regs = CONFIG_RESET;
  config_t cfg_now = CONFIG_RESET;
  config_t cfg_next = CONFIG_RESET;
  config_t cfg_prev = CONFIG_RESET;
  logic    cfg_pending = 1'b0;
  realtime cfg_done_at = -1.0;

  // after presetn falls, the clk side is reset by cfg_settle_at at the latest,
  // and until then a write cut off by the fall may have reached it
  config_t cfg_aborted = CONFIG_RESET;
  logic    cfg_aborted_valid = 1'b0;
  realtime cfg_settle_at = -1.0;

  function automatic logic cfg_in_transition();
    return cfg_pending || (cfg_done_at >= cycle_start);
  endfunction

  function automatic config_t cfg_other();
    return cfg_pending ? cfg_next : cfg_prev;
  endfunction

  function automatic logic parity_invert_certain();
    if (cfg_in_transition() && cfg_other().parity_invert != cfg_now.parity_invert) return 1'b0;
    if (cfg_aborted_valid && cfg_aborted.parity_invert != cfg_now.parity_invert) return 1'b0;
    return 1'b1;
  endfunction

  // clk-domain stimulus controls
  logic        rst_n_next = 1'b1;
  int          read_percent = 0;
  int          fill_percent = 0;
  int          generator = 0;
  logic [23:0] directed[$];
  logic        checking = 1'b0;
  realtime     rst_fall_offset = -1.0;

  localparam int GENERATE_WIDE = 0;
  localparam int GENERATE_FOCUS = 1;
  localparam int GENERATE_EDGES = 2;

  // clk-domain state
  typedef struct {
    int          due;
    int          offered;
    logic [23:0] request;
    read_t       option [3];   // one result for each configuration possible in the slot
    int          options;
  } expected_t;

  expected_t     expected[$];
  logic          previous_rst_n = 1'b1;
  int            release_cycle = -100;
  int            fall_cycle = -100;
  // the logic follows rst_n two edges later, or at once in test mode
  int            release_settle = 2;
  int            fall_settle = 2;
  int            last_read_cycle = -100;
  int            quiet_reads = 0;
  int            busy_run = 0;
  int            idle_run = 0;
  int            rst_low_run = 0;
  int            rst_high_run = 0;
  int            rst_low_edges = 0;
  logic [READ_BITS-1:0] last_data = '0;
  logic [8:0]    reset_checks[$];
  expected_t     dropped[$];
  logic          beat_offered = 1'b0;
  logic [1023:0] beat_data = '0;
  int            reads_offered = 0;
  int            reads_given = 0;
  int            reads_with_error = 0;
  int            beats_taken = 0;
  int            latency_min = 1000;
  int            latency_max = 0;
  event          cycle_done;

  int corners [25] = '{0, 1, -1, -2, 2, 62, 63, 64, 65, 126, 127, 128, 129, 130, -126, -127,
                       -128, -129, 255, 256, -256, -511, -512, 510, 511};

  function automatic int pick_coordinate();
    case ($urandom % 8)
      0, 1, 2: return int'($urandom_range(0, 1023)) - 512;
      3, 4, 5: return int'($urandom_range(0, 167)) - 20;
      default: return corners[$urandom % 25];
    endcase
  endfunction

  // origins near the tile edges and the segment boundary
  function automatic int pick_edge(int size);
    case ($urandom % 6)
      0: return size - 2 + int'($urandom % 4);
      1: return size - 9 + int'($urandom % 4);
      2: return 61 + int'($urandom % 6);
      3: return -9 + int'($urandom % 12);
      4: return 126 + int'($urandom % 4) + (($urandom % 2) ? -256 : 0);
      default: return int'($urandom_range(0, 147)) - 10;
    endcase
  endfunction

  function automatic logic [23:0] random_request();
    logic tile = $urandom % 2;
    logic [1:0] shape = $urandom % 4;
    logic wrap = $urandom % 2;
    int width, height;
    if (generator == GENERATE_FOCUS && ($urandom % 4) != 0) begin
      int line = int'(fill_line) + 1 - int'($urandom % 10);
      return make_request(wrap, fill_tile, shape, int'($urandom_range(0, 143)) - 8, line);
    end
    if (generator == GENERATE_EDGES && ($urandom % 4) != 0) begin
      width = tile ? cfg_now.width1 : cfg_now.width0;
      height = tile ? cfg_now.height1 : cfg_now.height0;
      return make_request(wrap, tile, shape, pick_edge(width), ($urandom % 2) ? pick_edge(height)
                          : int'($urandom_range(0, 24)) - 8);
    end
    return make_request(wrap, tile, shape, pick_coordinate(), pick_coordinate());
  endfunction

  function automatic logic agrees(read_t prediction, logic [READ_BITS-1:0] data, logic error, logic check_error = 1'b1);
    for (int lane = 0; lane < LANES; lane++)
      if (prediction.known[lane] && data[16*lane +: 16] !== prediction.data[16*lane +: 16]) return 1'b0;
    if (check_error && prediction.error_known && error !== prediction.error) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic agrees_any(expected_t entry, logic [READ_BITS-1:0] data, logic error, logic check_error = 1'b1);
    for (int i = 0; i < entry.options; i++)
      if (agrees(entry.option[i], data, error, check_error)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_option(ref expected_t entry, input config_t cfg);
    if (entry.options < 3) begin
      entry.option[entry.options] = read(entry.request, cfg);
      entry.options++;
    end
  endfunction

  function automatic expected_t predict(logic [23:0] request);
    expected_t entry;
    entry.due = cycle + 9;
    entry.offered = cycle;
    entry.request = request;
    entry.options = 0;
    add_option(entry, cfg_now);
    if (cfg_in_transition()) add_option(entry, cfg_other());
    if (cfg_aborted_valid) add_option(entry, cfg_aborted);
    return entry;
  endfunction

  function automatic void report_mismatch(expected_t entry, logic [READ_BITS-1:0] data, logic error);
    int shown = 0;
    fail($sformatf("read offered in cycle %0d, %s: data or parity flag differ%s", entry.offered,
                   describe(entry.request), entry.options > 1
                   ? $sformatf(" (%0d configurations checked, the first shown)", entry.options) : ""));
    if (entry.option[0].error_known)
      $display("  rd_parity_error expected %0d got %0d", entry.option[0].error, error);
    for (int lane = 0; lane < LANES && shown < 8; lane++)
      if (entry.option[0].known[lane] && data[16*lane +: 16] !== entry.option[0].data[16*lane +: 16]) begin
        int x, y;
        lane_pixel(entry.request, lane, x, y);
        $display("  lane %0d pixel (%0d, %0d): expected 0x%04h got 0x%04h", lane, x, y,
                 entry.option[0].data[16*lane +: 16], data[16*lane +: 16]);
        shown++;
      end
  endfunction

  // the read in flight at the fall that is due in this cycle, or -1
  function automatic int dropped_read();
    foreach (dropped[i])
      if (dropped[i].due == cycle) return i;
    return -1;
  endfunction

  // read port: every cycle is predicted
  function automatic void check_read_port(logic valid, logic [READ_BITS-1:0] data, logic error);
    if (expected.size() != 0 && expected[0].due == cycle) begin
      expected_t entry = expected.pop_front();
      if (!valid) begin
        fail($sformatf("no rd_valid for the read offered in cycle %0d, %s", entry.offered, describe(entry.request)));
      end else begin
        if (!agrees_any(entry, data, error)) report_mismatch(entry, data, error);
        count_read(error);
        reads_given++;
        if (error) reads_with_error++;
        if (cycle - entry.offered < latency_min) latency_min = cycle - entry.offered;
        if (cycle - entry.offered > latency_max) latency_max = cycle - entry.offered;
      end
      last_data = data;
    end else begin
      if (valid) fail("rd_valid without a read offered 9 cycles before");
      if (error) fail("rd_parity_error while rd_valid is 0");
      if (cycle >= fall_cycle && cycle <= fall_cycle + fall_settle) begin
        // up to cycle k+2 rd_data holds or shows the read due in that cycle, and
        // the logic reset at the end of cycle k+2 clears it (k in test mode)
        int index = dropped_read();
        if (data !== last_data && !(index >= 0 && agrees_any(dropped[index], data, 1'b0, 1'b0)))
          fail($sformatf("rd_data changed in cycle k+%0d (k = %0d) with rd_valid 0, lane 0 0x%04h to 0x%04h: %s",
                         cycle - fall_cycle, fall_cycle, last_data[15:0], data[15:0], (index < 0)
                         ? "no read was due" : $sformatf("not the read offered in cycle %0d", dropped[index].offered)));
        last_data = (cycle == fall_cycle + fall_settle) ? '0 : data;
      end else if (data !== last_data) begin
        fail(last_data == '0 ? "rd_data not zero after reset" : "rd_data changed while rd_valid is 0");
        last_data = data;
      end
    end
  endfunction

  function automatic void check_fill_ready(logic ready);
    if (!rst_n) begin
      if (ready) fail("fill_ready while rst_n is low");
    end else if (cycle - release_cycle < release_settle) begin
      if (ready) fail($sformatf("fill_ready in cycle c+%0d after rst_n release", cycle - release_cycle));
    end else if (cycle - release_cycle == release_settle) begin
      if (!ready) fail($sformatf("fill_ready not 1 in cycle c+%0d after rst_n release", release_settle));
    end else if (cycle - last_read_cycle > 8 && cycle - release_cycle > 10) begin
      if (!ready) fail("fill_ready low although no read was offered for 8 cycles");
    end
  endfunction

  // one clk cycle: reset, outputs, request, access slot, fill handshake
  function automatic void clock_step();
    logic valid = rd_valid;
    logic [READ_BITS-1:0] data = rd_data;
    logic error = rd_parity_error;
    logic ready = fill_ready;
    logic offered = 1'b0;
    logic warm;
    logic taken;
    logic [23:0] request = $urandom;
    logic probing;

    // clk side of the register interface reset by now
    if (cfg_settle_at >= 0.0 && $realtime >= cfg_settle_at) begin
      cfg_prev = cfg_now;
      cfg_now = CONFIG_RESET;
      cfg_pending = 1'b0;
      cfg_done_at = cfg_settle_at;
      cfg_settle_at = -1.0;
      if (verbose) $display("cycle %0d: configuration reset", cycle);
    end
    if (cfg_aborted_valid && cfg_settle_at < 0.0 && cfg_done_at < cycle_start) cfg_aborted_valid = 1'b0;

    // segments written in the last slots before the fall, kept or lost, are
    // read back once requests are served again
    if (previous_rst_n && !rst_n) begin
      fall_cycle = cycle;
      fall_settle = test_mode ? 0 : 2;
      foreach (recent_writes[i])
        if (recent_writes[i].slot >= cycle - 4) begin
          reset_checks.push_back({recent_writes[i].tile, recent_writes[i].line, recent_writes[i].segment});
          if (verbose)
            $display("cycle %0d: rst_n 0, write of slot k%0d to tile %0d line %0d segment %0d %s", cycle,
                     recent_writes[i].slot - cycle, recent_writes[i].tile, recent_writes[i].line,
                     recent_writes[i].segment, (recent_writes[i].slot >= cycle + fall_settle - 3) ? "lost" : "kept");
        end
      clock_reset(cycle, fall_settle);
      dropped = expected;
      expected.delete();
    end
    if (!previous_rst_n && rst_n) begin
      release_cycle = cycle;
      release_settle = test_mode ? 0 : 2;
    end
    previous_rst_n = rst_n;
    rst_low_run = rst_n ? 0 : rst_low_run + 1;
    rst_high_run = rst_n ? rst_high_run + 1 : 0;

    if (checking) begin
      check_read_port(valid, data, error);
      check_fill_ready(ready);
    end

    if (rst_n && cycle - release_cycle == 2)
      while (reset_checks.size() != 0) begin
        logic [8:0] position = reset_checks.pop_front();
        directed.push_back(make_request(1'b0, position[8], ROW, 64 * int'(position[0]), int'(position[7:1])));
      end

    // a request and a beat in cycles c to c + 2 after every release
    probing = rst_n && cycle - release_cycle <= 2;
    if (probing) begin
      offered = 1'b1;
      request = random_request();
    end else if (directed.size() != 0) begin
      offered = 1'b1;
      request = directed.pop_front();
    end else if (int'($urandom % 100) < read_percent) begin
      offered = 1'b1;
      request = random_request();
    end
    req_valid = offered;
    req_data = request;
    warm = rst_n && (cycle - release_cycle >= release_settle);
    quiet_reads = offered ? 0 : quiet_reads + 1;

    // access slot
    if (offered && warm) begin
      expected.push_back(predict(request));
      last_read_cycle = cycle;
      reads_offered++;
    end else if (rst_n) begin
      void'(write_slot(cycle, cfg_now.parity_invert, parity_invert_certain()));
    end

    // fill handshake at the edge that ends this cycle
    if (fill_percent == 0 && !probing) beat_offered = 1'b0;
    else if (!beat_offered && (probing || int'($urandom % 100) < fill_percent)) begin
      beat_offered = 1'b1;
      beat_data = random_bits();
    end
    fill_valid = beat_offered;
    fill_data = beat_offered ? beat_data : random_bits();
    taken = beat_offered && ready;
    if (taken) begin
      take_beat(cycle, beat_data);
      beat_offered = 1'b0;
      beats_taken++;
    end
    if (beats_waiting() > 3)
      fail($sformatf("%0d taken beats wait for a slot, at most 3 may", beats_waiting()));
    busy_run = fill_busy() ? busy_run + 1 : 0;
    idle_run = (!fill_busy() && !taken) ? idle_run + 1 : 0;
  endfunction

  // rst_n falls anywhere in a cycle, before or after the inputs are driven,
  // and rises at a falling clk edge once it has been low at two rising ones and
  // four pclk and four clk cycles have passed since presetn last fell
  always @(posedge clk) rst_low_edges = rst_n ? 0 : rst_low_edges + 1;

  function automatic realtime pick_fall_offset();
    return real'($urandom_range(5, $rtoi((clk_high + clk_low) * 1000.0) - 30)) / 1000.0;
  endfunction

  initial begin
    realtime offset;
    forever begin
      @(posedge clk);
      if (rst_n && !rst_n_next) begin
        offset = (rst_fall_offset >= 0.0) ? rst_fall_offset : pick_fall_offset();
        rst_fall_offset = -1.0;
        if (offset < clk_high - 0.002) begin
          #(offset) rst_n = 1'b0;
          @(negedge clk);
        end else begin
          @(negedge clk);
          if (offset > clk_high) #(offset - clk_high);
          rst_n = 1'b0;
        end
      end else begin
        @(negedge clk);
        if (!rst_n && rst_n_next && rst_low_edges >= 2 && preset_hold_done()) rst_n = 1'b1;
      end
      #0.001;
      clock_step();
      if (cycle >= max_cycles) begin
        fail("watchdog: run did not finish in time");
        $finish;
      end
      -> cycle_done;
      cycle++;
    end
  end

  // apb master, one pclk cycle per step
  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          id;
  } apb_command_t;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;

  apb_command_t apb_queue[$];
  int           apb_issued = 0;
  int           apb_finished = 0;
  logic [31:0]  apb_rdata_log [int];
  logic         apb_slverr_log [int];
  logic         apb_abort_log [int];
  logic         apb_checking = 1'b0;
  logic         apb_gaps = 1'b1;
  logic         apb_idle_fixed = 1'b0;
  apb_command_t apb_idle;
  logic         preset_request = 1'b0;
  logic         preset_value = 1'b1;
  logic         preset_falling = 1'b0;
  realtime      preset_fall_at = -1000.0;
  realtime      preset_low_min = 0.0;
  int           pclk_edges = 0;
  int           preset_fall_edge = -100;
  int           pcycle = 0;
  int           preset_release_pcycle = -100;
  logic         preset_release_direct = 1'b0;
  int           release_transfers = 0;
  int           setup_pcycle;
  int           apb_started_id = -1;
  apb_command_t apb_active;
  realtime      apb_setup_at = 0.0;
  event         apb_step;

  // snapshot at the start of a transfer
  int           start_cycle;
  logic [8:0]   start_fill_position;
  logic         start_parity_seen;

  function automatic logic [31:0] tile_word(logic [7:0] width, logic [7:0] height);
    return {8'h0, height, 8'h0, width};
  endfunction

  function automatic logic is_clock_side(logic [11:0] offset);
    return offset == FILL_POS || offset == STATUS || offset == ERR_COUNT;
  endfunction

  function automatic logic is_config(logic [11:0] offset);
    return offset == CTRL || offset == BORDER || offset == TILE0 || offset == TILE1;
  endfunction

  function automatic config_t config_write(config_t base, logic [11:0] offset, logic [31:0] value);
    config_t result = base;
    case (offset)
      CTRL:   result.parity_invert = value[0];
      BORDER: result.border = value[15:0];
      TILE0:  begin result.width0 = value[7:0]; result.height0 = value[23:16]; end
      TILE1:  begin result.width1 = value[7:0]; result.height1 = value[23:16]; end
      default: ;
    endcase
    return result;
  endfunction

  function automatic void start_transfer(apb_command_t command);
    logic [11:0] offset = {command.addr[11:2], 2'b00};
    start_cycle = cycle;
    setup_pcycle = pcycle + 1;
    apb_started_id = command.id;
    apb_active = command;
    apb_setup_at = $realtime + 10.0;
    start_fill_position = fill_position();
    start_parity_seen = parity_seen;
    if (command.write && is_config(offset)) begin
      cfg_next = config_write(cfg_now, offset, command.wdata);
      cfg_pending = 1'b1;
    end
  endfunction

  // apb_slverr of a transfer, not known when rst_n changed while it was under way
  function automatic void response_error(apb_command_t command, int duration, output logic known,
                                         output logic error);
    logic [11:0] offset = {command.addr[11:2], 2'b00};
    known = 1'b1;
    error = 1'b0;
    if (offset > ERR_COUNT) error = 1'b1;
    else if (command.write && (offset == ID || offset == STATUS)) error = 1'b1;
    else if (is_clock_side(offset)) begin
      if (rst_low_run > duration + 50) error = 1'b1;
      else if (rst_high_run <= duration + 50) known = 1'b0;
    end
  endfunction

  // apb_rdata of a read without error, and the bits that can be compared
  function automatic void read_response(apb_command_t command, int duration, config_t regs,
                                        output logic [31:0] data, output logic [31:0] mask);
    logic [11:0] offset = {command.addr[11:2], 2'b00};
    data = '0;
    mask = '1;
    case (offset)
      ID:       data = ID_VALUE;
      CTRL:     data = {31'h0, regs.parity_invert};
      BORDER:   data = {16'h0, regs.border};
      TILE0:    data = tile_word(regs.width0, regs.height0);
      TILE1:    data = tile_word(regs.width1, regs.height1);
      FILL_POS: begin
        data = {23'h0, fill_position()};
        if (fill_position() != start_fill_position) mask = '0;
      end
      STATUS: begin
        data = {30'h0, parity_seen, 1'b0};
        if (busy_run > duration + 4) data[0] = 1'b1;
        else if (idle_run <= duration + 8) mask[0] = 1'b0;
        if (quiet_reads <= duration + 14 && !(start_parity_seen && parity_seen)) mask[1] = 1'b0;
      end
      default: begin
        data = {16'h0, error_count};
        if (quiet_reads <= duration + 14) mask = '0;
      end
    endcase
  endfunction

  // a transfer has completed at the pclk edge just passed
  function automatic void finish_transfer(apb_command_t command, logic [31:0] rdata, logic slverr, int waits);
    logic [11:0] offset = {command.addr[11:2], 2'b00};
    int duration = cycle - start_cycle;
    logic error_known;
    logic expect_error;
    logic [31:0] expect_data;
    logic [31:0] mask;
    string name = $sformatf("apb %s 0x%03h", command.write ? "write" : "read", command.addr);

    response_error(command, duration, error_known, expect_error);
    if (error_known && slverr !== expect_error)
      fail($sformatf("%s: apb_slverr %0d, expected %0d", name, slverr, expect_error));

    // reads of ID to TILE1 and error responses complete in the first cycle of the access phase;
    // a setup phase in cycle c+1 after presetn release is taken in its access phase and
    // completes one cycle later, except in test mode
    if ((!command.write && offset <= TILE1) || offset > ERR_COUNT
        || (command.write && (offset == ID || offset == STATUS))) begin
      if (setup_pcycle == preset_release_pcycle + 1 && !preset_release_direct) begin
        release_transfers++;
        if (waits != 1) fail($sformatf("%s: %0d wait states with its setup phase in cycle c+1 after presetn release, expected 1",
                                       name, waits));
      end else if (setup_pcycle > preset_release_pcycle && waits != 0) begin
        fail($sformatf("%s: %0d wait states, expected none", name, waits));
      end
    end

    if (!command.write && error_known && !expect_error) begin
      read_response(command, duration, apb_regs, expect_data, mask);
      if (((rdata ^ expect_data) & mask) != 0)
        fail($sformatf("%s: apb_rdata 0x%08h, expected 0x%08h (compared bits 0x%08h)", name, rdata,
                       expect_data, mask));
    end

    if (verbose)
      $display("cycle %0d pclk %0d: %s wdata 0x%08h -> rdata 0x%08h slverr %0d waits %0d", cycle, pcycle, name,
               command.wdata, rdata, slverr, waits);

    // effects
    if (command.write && !slverr) begin
      if (is_config(offset)) begin
        apb_regs = config_write(apb_regs, offset, command.wdata);
        cfg_prev = cfg_now;
        cfg_now = cfg_next;
        cfg_done_at = $realtime - 0.001;
      end else if (offset == FILL_POS) begin
        set_fill_position(command.wdata[8:0]);
      end else if (offset == ERR_COUNT) begin
        clear_errors();
      end
    end
    if (cfg_settle_at < 0.0) cfg_pending = 1'b0;
  endfunction

  // the transfer under way when presetn fell, and the registers it could read
  logic         cut_off_valid = 1'b0;
  apb_command_t cut_off;
  config_t      cut_off_regs;
  logic         rdata_clear_pending = 1'b0;
  logic         apb_reset_acted = 1'b0;

  function automatic logic cut_off_response(logic [31:0] rdata);
    logic known, error;
    logic [31:0] data, mask;
    if (!cut_off_valid || cut_off.write) return 1'b0;
    response_error(cut_off, cycle - start_cycle, known, error);
    if (!known) return 1'b1;
    if (error) return 1'b0;
    read_response(cut_off, cycle - start_cycle, cut_off_regs, data, mask);
    return ((rdata ^ data) & mask) == 0;
  endfunction

  function automatic void preset_asserted();
    int last = expected.size() - 1;

    // the access predicted in this cycle has its slot after the fall, inside the window
    if (last >= 0 && expected[last].offered == cycle - 1) begin
      expected_t entry = expected[last];
      add_option(entry, CONFIG_RESET);
      expected[last] = entry;
    end
    if (recent_writes.size() != 0 && recent_writes[$].slot == cycle - 1 && cfg_now.parity_invert)
      forget_segment(recent_writes[$].tile, recent_writes[$].line, recent_writes[$].segment);

    apb_regs = CONFIG_RESET;
    if (cfg_pending && cfg_next != CONFIG_RESET) begin
      cfg_aborted = cfg_next;
      cfg_aborted_valid = 1'b1;
    end
    if (!cfg_pending) cfg_prev = cfg_now;
    cfg_next = CONFIG_RESET;
    cfg_pending = 1'b1;
    cfg_settle_at = test_mode ? $realtime : $realtime + 30.0 + 4.0 * period_ns;
  endfunction

  // presetn falls anywhere in a pclk cycle, away from the edges, and rises at a
  // falling pclk edge once it has been low for four pclk and four clk cycles, and
  // at least 56 ns, plus a random extra
  always @(posedge pclk) pclk_edges++;

  // apb_ready just after each rising pclk edge, before a presetn fall in that cycle blocks it
  logic ready_after_edge = 1'b0;

  always @(posedge pclk) begin
    #0.001;
    ready_after_edge = apb_ready;
  end

  function automatic realtime preset_low_floor();
    realtime cycles = 4.0 * 10.0 + 4.0 * (clk_high + clk_low);
    return (cycles > 56.0) ? cycles : 56.0;
  endfunction

  // rst_n is held for four pclk and four clk cycles after every presetn fall,
  // pending or done. Until the clk side of the register interface is reset it can
  // hold a random request from power-up, which would load FILL_POS once rst_n rises.
  function automatic logic preset_hold_done();
    if (preset_falling || (preset_request && !preset_value && presetn)) return 1'b0;
    return $realtime - preset_fall_at >= 4.0 * 10.0 + 4.0 * (clk_high + clk_low);
  endfunction

  function automatic realtime pick_preset_offset();
    int delay_ps;
    do delay_ps = $urandom_range(10, 9940); while (delay_ps > 4980 && delay_ps < 5020);
    return real'(delay_ps) / 1000.0;
  endfunction

  function automatic void preset_fall();
    presetn = 1'b0;
    preset_falling = 1'b0;
    preset_fall_at = $realtime;
    preset_fall_edge = pclk_edges;
    preset_low_min = preset_low_floor() + real'($urandom_range(0, 25000)) / 1000.0;
    cut_off_valid = apb_started_id == apb_finished;
    cut_off = apb_active;
    cut_off_regs = apb_regs;
    rdata_clear_pending = 1'b1;
    if (verbose)
      $display("cycle %0d pclk %0d: presetn 0%s", cycle, pcycle, cut_off_valid ? $sformatf(", %0.3f ns after the setup phase of apb %s 0x%03h",
               $realtime - apb_setup_at, cut_off.write ? "write" : "read", cut_off.addr) : "");
    preset_asserted();
  endfunction

  task automatic schedule_preset_fall(realtime delay);
    preset_falling = 1'b1;
    fork
      begin
        #(delay);
        preset_fall();
      end
    join_none
  endtask

  function automatic logic apb_may_start();
    logic [11:0] offset;
    if (!presetn || preset_request || preset_falling || apb_queue.size() == 0) return 1'b0;
    // configuration writes wait until the clk side has surely been reset
    offset = {apb_queue[0].addr[11:2], 2'b00};
    return !(cfg_settle_at >= 0.0 && apb_queue[0].write && is_config(offset));
  endfunction

  initial begin
    int phase = PHASE_IDLE;
    int waits = 0;
    int gap = 0;
    apb_command_t current;
    logic ready, slverr, completing;
    logic [31:0] rdata;
    logic [31:0] last_rdata = '0;
    logic rdata_known = 1'b0;
    int edges;

    forever begin
      @(negedge pclk);
      #0.001;
      if (preset_request && !preset_falling) begin
        if (!preset_value && presetn) begin
          preset_request = 1'b0;
          schedule_preset_fall(pick_preset_offset());
        end else if (preset_value && !presetn) begin
          if ($realtime - preset_fall_at >= preset_low_min) begin
            preset_request = 1'b0;
            presetn = 1'b1;
            #0.001;
            if (verbose) $display("cycle %0d pclk %0d: presetn 1", cycle, pcycle);
            preset_release_pcycle = pcycle;
            preset_release_direct = test_mode;
          end
        end else preset_request = 1'b0;
      end

      ready = apb_ready;
      rdata = apb_rdata;
      slverr = apb_slverr;
      if (apb_checking) begin
        if (!presetn && ready) fail("apb_ready while presetn is low");
        else if (phase != PHASE_ACCESS && ready) fail("apb_ready outside an access phase");
        // apb_slverr is 0 and apb_rdata holds, except in a cycle with apb_ready, once the first reset has
        // cleared them: from a random power-up state the reset synchronizers may already hold the logic in reset
        if (apb_reset_acted && !ready && !ready_after_edge && slverr)
          fail($sformatf("apb_slverr without apb_ready, %0d pclk edges after presetn fell", pclk_edges - preset_fall_edge));

        // at the first four pclk edges after presetn falls, apb_rdata may still take the
        // response of the transfer cut off, and it is 0 from the fourth
        edges = pclk_edges - preset_fall_edge;
        if (apb_reset_acted && !ready && !ready_after_edge && rdata_known && rdata !== last_rdata &&
            !(edges >= 1 && edges <= 4 && (rdata === '0 || cut_off_response(rdata))))
          fail($sformatf("apb_rdata changed from 0x%08h to 0x%08h without apb_ready, %0d pclk edges after presetn fell",
                         last_rdata, rdata, edges));
        if (rdata_clear_pending && edges >= 4) begin
          if (rdata !== '0) fail($sformatf("apb_rdata 0x%08h, not 0, %0d pclk edges after presetn fell", rdata, edges));
          rdata_clear_pending = 1'b0;
          apb_reset_acted = 1'b1;
        end
      end
      last_rdata = rdata;
      rdata_known = 1'b1;

      completing = 1'b0;
      if (!presetn && phase != PHASE_IDLE) begin
        apb_abort_log[current.id] = 1'b1;
        apb_rdata_log[current.id] = '0;
        apb_slverr_log[current.id] = 1'b1;
        apb_finished++;
        phase = PHASE_IDLE;
      end else if (phase == PHASE_ACCESS) begin
        if (ready) completing = 1'b1;
        else if (++waits > 400) begin
          fail($sformatf("apb transfer to 0x%03h never completes", current.addr));
          $finish;
        end
      end

      case (phase)
        PHASE_IDLE: begin
          apb_sel = 1'b0;
          apb_enable = 1'b0;
          apb_write = $urandom % 2;
          apb_addr = $urandom;
          apb_wdata = $urandom;
          if (apb_idle_fixed) begin
            apb_write = apb_idle.write;
            apb_addr = apb_idle.addr;
            apb_wdata = apb_idle.wdata;
          end
        end
        PHASE_SETUP: begin
          apb_sel = 1'b1;
          apb_enable = 1'b0;
          apb_write = current.write;
          apb_addr = current.addr;
          apb_wdata = current.wdata;
        end
        default: begin
          apb_sel = 1'b1;
          apb_enable = 1'b1;
        end
      endcase

      if (completing) begin
        @(posedge pclk);
        if (!presetn) begin
          // presetn fell after the sample and blocks apb_ready at this edge
          apb_abort_log[current.id] = 1'b1;
          apb_rdata_log[current.id] = '0;
          apb_slverr_log[current.id] = 1'b1;
          apb_finished++;
          completing = 1'b0;
          phase = PHASE_IDLE;
        end else begin
          #0.001;
          finish_transfer(current, rdata, slverr, waits);
          apb_rdata_log[current.id] = rdata;
          apb_slverr_log[current.id] = slverr;
          apb_abort_log[current.id] = 1'b0;
          apb_finished++;
          gap = apb_gaps ? int'($urandom % 3) : 0;
        end
      end

      if (phase == PHASE_SETUP) phase = PHASE_ACCESS;
      else if (phase == PHASE_ACCESS && !completing) phase = PHASE_ACCESS;
      else if (gap > 0) begin
        gap--;
        phase = PHASE_IDLE;
      end else if (apb_may_start()) begin
        current = apb_queue.pop_front();
        start_transfer(current);
        waits = 0;
        phase = PHASE_SETUP;
      end else phase = PHASE_IDLE;

      pcycle++;
      -> apb_step;
    end
  end

  // sequence helpers
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(apb_step);
  endtask

  task automatic apb_transfer(logic write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int id = apb_issued++;
    apb_queue.push_back('{write: write, addr: addr, wdata: wdata, id: id});
    while (apb_finished <= id) @(apb_step);
    rdata = apb_rdata_log[id];
    slverr = apb_slverr_log[id];
  endtask

  task automatic apb_write_reg(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b1, addr, wdata, rdata, slverr);
  endtask

  task automatic apb_read_reg(logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
  endtask

  task automatic read_all_registers();
    for (int offset = 0; offset <= 'h1C; offset += 4) apb_read_reg(offset[11:0]);
  endtask

  task automatic preset_drive(logic value);
    preset_value = value;
    preset_request = 1'b1;
    @(apb_step);
  endtask

  task automatic stop_traffic();
    read_percent = 0;
    fill_percent = 0;
    while (directed.size() != 0) @(cycle_done);
  endtask

  // no read in flight and every taken beat written
  task automatic drain();
    stop_traffic();
    while (expected.size() != 0 || fill_busy()) @(cycle_done);
    wait_cycles(16);
  endtask

  task automatic fill_beats(int count);
    int target = beats_taken + count;
    fill_percent = 100;
    while (beats_taken < target) @(cycle_done);
    fill_percent = 0;
  endtask

  task automatic read_everything();
    for (int tile = 0; tile < 2; tile++)
      for (int line = 0; line < 128; line++)
        for (int half = 0; half < 2; half++)
          directed.push_back(make_request(1'b0, tile[0], ROW, 64 * half, line));
    while (directed.size() != 0) @(cycle_done);
  endtask

  task automatic write_tiles_random();
    logic [7:0] sizes [12] = '{8'd0, 8'd1, 8'd2, 8'd63, 8'd64, 8'd65, 8'd100, 8'd127, 8'd128, 8'd129, 8'd200, 8'd255};
    logic [31:0] value;
    for (int tile = 0; tile < 2; tile++) begin
      value = $urandom;
      if ($urandom % 4 != 0) value[7:0] = sizes[$urandom % 12];
      if ($urandom % 4 != 0) value[23:16] = sizes[$urandom % 12];
      apb_write_reg(tile ? TILE1 : TILE0, value);
    end
    apb_write_reg(BORDER, $urandom);
  endtask

  task automatic start_run();
    start();
    rst_n_next = 1'b0;
    preset_drive(1'b0);
    wait_cycles(3);
    checking = 1'b1;
    apb_checking = 1'b1;
    wait_cycles(10);
    rst_n_next = 1'b1;
    preset_drive(1'b1);
    wait_pclk(2);
    fill_beats(512);
    drain();
  endtask

  task automatic end_run();
    drain();
    read_all_registers();
    drain();
    $display("FIGURE cycles %0d", cycle);
    if (reads_given == 0) fail("no read was checked");
    $display("run %s seed %0d: %0d reads checked (%0d with parity error), %0d beats taken, %0d transfers set up in cycle c+1 after presetn release",
             test_name, seed, reads_given, reads_with_error, beats_taken, release_transfers);
  endtask

  // runs
  task automatic run_shapes();
    logic [1:0] shape;
    read_percent = 60;
    fill_percent = 40;
    wait_cycles(6000);
    stop_traffic();
    for (int i = 0; i < 1200; i++) begin
      shape = i % 4;
      directed.push_back(make_request($urandom % 2, (i / 4) % 2, shape, corners[$urandom % 25],
                                      corners[$urandom % 25]));
      if ($urandom % 3 == 0) directed.push_back(make_request($urandom % 2, $urandom % 2, shape,
                                                             pick_coordinate(), pick_coordinate()));
    end
    fill_percent = 30;
    while (directed.size() != 0) @(cycle_done);
  endtask

  task automatic run_border();
    read_percent = 70;
    fill_percent = 40;
    generator = GENERATE_EDGES;
    for (int round = 0; round < 24; round++) begin
      write_tiles_random();
      wait_cycles(300);
    end
    apb_write_reg(TILE0, 32'h0000_0000);
    wait_cycles(100);
    apb_write_reg(TILE1, 32'h00FF_00FF);
    wait_cycles(100);
  endtask

  task automatic fill_with_invert(logic invert, logic [8:0] position, int count);
    drain();
    apb_write_reg(CTRL, {31'h0, invert});
    apb_write_reg(FILL_POS, {23'h0, position});
    fill_beats(count);
    drain();
  endtask

  task automatic run_parity();
    // segments with and without a parity error, in both tiles
    for (int i = 0; i < 14; i++)
      fill_with_invert($urandom % 2, {1'($urandom % 2), 7'($urandom % 24), 1'($urandom % 2)},
                       1 + int'($urandom % 6));
    fill_with_invert(1'b1, {1'b0, 7'd5, 1'b0}, 1);
    fill_with_invert(1'b0, {1'b0, 7'd5, 1'b1}, 1);
    fill_with_invert(1'b0, {1'b0, 7'd6, 1'b0}, 1);
    fill_with_invert(1'b1, {1'b0, 7'd6, 1'b1}, 1);
    fill_with_invert(1'b0, {1'b0, 7'd16, 1'b0}, 16);
    fill_with_invert(1'b1, {1'b0, 7'd24, 1'b0}, 10);
    apb_write_reg(CTRL, 32'h0);
    apb_write_reg(ERR_COUNT, 32'hFFFF_FFFF);
    read_all_registers();

    // returned pixels only: the other half of a pair, unused banks and border pixels never count
    apb_write_reg(TILE0, tile_word(8'd63, 8'd128));
    directed.push_back(make_request(1'b0, 1'b0, ROW, 63, 5));
    directed.push_back(make_request(1'b0, 1'b0, ROW, 62, 5));
    directed.push_back(make_request(1'b0, 1'b0, COLUMN, 63, 0));
    directed.push_back(make_request(1'b0, 1'b0, COLUMN, 62, 0));
    directed.push_back(make_request(1'b0, 1'b0, BLOCK, 63, 1));
    directed.push_back(make_request(1'b0, 1'b0, BLOCK_T, 61, 1));
    directed.push_back(make_request(1'b1, 1'b0, ROW, 191, 5));
    directed.push_back(make_request(1'b0, 1'b0, ROW, 0, 6));
    directed.push_back(make_request(1'b0, 1'b0, ROW, 1, 6));
    directed.push_back(make_request(1'b0, 1'b0, BLOCK, 4, 16));
    directed.push_back(make_request(1'b0, 1'b0, BLOCK, 4, 17));
    directed.push_back(make_request(1'b0, 1'b0, ROW, -64, 6));
    directed.push_back(make_request(1'b1, 1'b0, ROW, -64, 6));
    drain();
    read_all_registers();

    // pixels that the banks read but the build does not return never count: with pixels 64 to
    // 127 of line 10 in error, a row at x0 = 32 and a block at (60, 6) return them at 64 lanes
    // and not at 32
    apb_write_reg(TILE0, tile_word(8'd128, 8'd128));
    fill_with_invert(1'b0, {1'b0, 7'd6, 1'b0}, 16);
    fill_with_invert(1'b1, {1'b0, 7'd10, 1'b1}, 1);
    apb_write_reg(CTRL, 32'h0);
    apb_write_reg(ERR_COUNT, $urandom);
    directed.push_back(make_request(1'b0, 1'b0, ROW, 32, 10));
    wait_cycles(4);
    directed.push_back(make_request(1'b0, 1'b0, BLOCK, 60, 6));
    drain();
    begin
      logic [31:0] rdata;
      logic slverr;
      int unreturned_errors = LANES > 32 ? 2 : 0;
      apb_transfer(1'b0, ERR_COUNT, '0, rdata, slverr);
      if (rdata !== 32'(unreturned_errors))
        fail($sformatf("ERR_COUNT %0d after reads whose bad pixels lie in lanes 32 to 63, expected %0d at %0d lanes",
                       rdata, unreturned_errors, LANES));
      apb_transfer(1'b0, STATUS, '0, rdata, slverr);
      if (rdata[1] !== (unreturned_errors != 0))
        fail($sformatf("PARITY_SEEN %0d after reads whose bad pixels lie in lanes 32 to 63, expected %0d at %0d lanes",
                       rdata[1], unreturned_errors != 0, LANES));
    end

    generator = GENERATE_EDGES;
    for (int round = 0; round < 6; round++) begin
      write_tiles_random();
      read_percent = 60;
      wait_cycles(400);
      drain();
      read_all_registers();
      if (round % 2 == 1) begin
        apb_write_reg(STATUS, 32'h0000_0003);
        apb_write_reg(ERR_COUNT, $urandom);
        read_all_registers();
      end
    end
    saturate_error_count();
  endtask

  task automatic run_order();
    generator = GENERATE_FOCUS;
    fill_percent = 100;
    for (int round = 0; round < 12; round++) begin
      read_percent = 30;
      wait_cycles(150);
      // a burst of reads holds the beats back
      read_percent = 100;
      wait_cycles(10 + int'($urandom % 50));
      read_percent = 50;
      fill_percent = 30 + int'($urandom % 70);
      wait_cycles(100);
      fill_percent = 100;
    end

    // status while reads block the fill
    read_percent = 100;
    wait_cycles(40);
    apb_read_reg(STATUS);
    drain();
    apb_read_reg(STATUS);

    // fill position and the tile toggle
    for (int i = 0; i < 6; i++) begin
      apb_write_reg(FILL_POS, $urandom);
      apb_read_reg(FILL_POS);
    end
    apb_write_reg(FILL_POS, 32'hFFFF_FFFF);
    apb_read_reg(FILL_POS);
    fill_beats(3);
    drain();
    apb_read_reg(FILL_POS);
    apb_write_reg(FILL_POS, 32'h0000_00FF);
    fill_beats(2);
    drain();
    apb_read_reg(FILL_POS);
    for (int line = 0; line < 2; line++)
      for (int tile = 0; tile < 2; tile++) begin
        directed.push_back(make_request(1'b0, tile[0], ROW, 0, 127 * (1 - line)));
        directed.push_back(make_request(1'b0, tile[0], ROW, 64, 127 * (1 - line)));
        directed.push_back(make_request(1'b1, tile[0], BLOCK, 124, 126 - line));
      end
    drain();

    fill_behind_reads();
    fill_position_behind_reads();

    // reads on the lines being filled, in the same and nearby cycles
    fill_percent = 100;
    for (int round = 0; round < 40; round++) begin
      read_percent = int'($urandom % 100);
      wait_cycles(20 + int'($urandom % 40));
    end
  endtask

  // a read that covers line `line` of tile `tile`
  function automatic logic [23:0] line_read(logic tile, int line);
    case ($urandom % 6)
      0: return make_request(1'b0, tile, ROW, 64 * int'($urandom % 2), line);
      1: return make_request(1'b0, tile, ROW, int'($urandom_range(1, 63)), line);
      2: return make_request(1'b0, tile, COLUMN, int'($urandom % 128), line - int'($urandom % 64));
      3: return make_request(1'b0, tile, BLOCK, int'($urandom % 121), line - int'($urandom % 8));
      4: return make_request(1'b0, tile, BLOCK_T, int'($urandom % 121), line - int'($urandom % 8));
      default: return make_request(1'b1, tile, ROW, 64 * int'($urandom % 2) + 128 * (int'($urandom % 3) - 1),
                                   line + 128 * (int'($urandom % 3) - 1));
    endcase
  endfunction

  task automatic check_fill_busy(string step, logic value);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(1'b0, STATUS, '0, rdata, slverr);
    if (directed.size() == 0) fail($sformatf("%s: the reads ended before the STATUS read did", step));
    else if (slverr || rdata[0] !== value)
      fail($sformatf("%s: STATUS 0x%08h (apb_slverr %0d), FILL_BUSY expected %0d", step, rdata, slverr, value));
  endtask

  // the last beats of tile 1 wait behind reads of their own line
  task automatic fill_behind_reads();
    drain();
    apb_write_reg(FILL_POS, {23'h0, 1'b1, 7'd126, 1'b0});
    fill_beats(2);
    drain();

    // the first beat is taken with the first read, so no slot is free for it
    fill_percent = 100;
    for (int i = 0; i < 400; i++) directed.push_back((i % 4 == 3) ? line_read(1'b0, 0) : line_read(1'b1, 127));
    wait_cycles(40);
    check_fill_busy("beats behind reads", 1'b1);
    apb_read_reg(FILL_POS);
    while (directed.size() != 0) @(cycle_done);
    if (!fill_busy()) fail("beats behind reads: no beat waited");

    // three cycles without a request complete the tile
    fill_percent = 0;
    wait_cycles(3);
    for (int i = 0; i < 200; i++) directed.push_back((i % 4 == 3) ? line_read(1'b0, 0) : line_read(1'b1, 127));
    wait_cycles(40);
    check_fill_busy("beats after three free slots", 1'b0);
    drain();
    apb_read_reg(FILL_POS);

    // one free slot between bursts of reads
    generator = GENERATE_FOCUS;
    fill_percent = 100;
    for (int burst = 0; burst < 40; burst++) begin
      for (int i = 0; i < 6; i++) directed.push_back(random_request());
      while (directed.size() != 0) @(cycle_done);
      wait_cycles(1);
    end
    drain();
  endtask

  // a FILL_POS write moves only the beats taken after it
  task automatic fill_position_behind_reads();
    drain();
    apb_write_reg(FILL_POS, {23'h0, 1'b0, 7'd50, 1'b0});
    fill_percent = 100;
    for (int i = 0; i < 600; i++)
      directed.push_back((i % 2) ? line_read(1'b0, 50 + i / 2 % 2) : line_read(1'b1, 20 + i / 2 % 2));
    wait_cycles(8);
    fill_percent = 0;
    apb_write_reg(FILL_POS, {23'h0, 1'b1, 7'd20, 1'b1});
    if (directed.size() == 0 || !fill_busy()) fail("fill position: the reads ended before the FILL_POS write did");
    apb_read_reg(FILL_POS);
    while (directed.size() != 0) @(cycle_done);
    wait_cycles(4);
    fill_beats(3);
    drain();
    for (int line = 0; line < 2; line++)
      for (int tile = 0; tile < 2; tile++)
        for (int half = 0; half < 2; half++)
          directed.push_back(make_request(1'b0, tile[0], ROW, 64 * half, tile ? 20 + line : 50 + line));
    drain();
  endtask

  // until the first served cycle after the release has passed
  task automatic wait_release();
    do @(cycle_done); while (!rst_n || cycle - release_cycle <= 3);
  endtask

  task automatic clock_reset_pulse(int low_cycles);
    rst_n_next = 1'b0;
    wait_cycles(low_cycles);
    fill_percent = 100;
    rst_n_next = 1'b1;
    wait_release();
  endtask

  // rst_n falls in cycle k with beats written in slots k-3, k-2 and k-1 and
  // reads taken in cycles k and k+1
  task automatic reset_on_writes(real fraction, int low_cycles);
    int k;
    drain();
    generator = GENERATE_FOCUS;
    fill_percent = 100;
    wait_cycles(20);

    // nine reads hold the beats back, three free slots then write them
    for (int i = 0; i < 9; i++) directed.push_back(random_request());
    wait_cycles(12);
    k = cycle;
    for (int slot = k - 3; slot < k; slot++)
      if (!written_in(slot)) fail($sformatf("reset on writes: no beat written in slot k%0d", slot - k));
    rst_fall_offset = fraction * (clk_high + clk_low);
    rst_n_next = 1'b0;
    directed.push_back(random_request());
    directed.push_back(random_request());
    wait_cycles(low_cycles);
    if (fall_cycle != k) fail($sformatf("reset on writes: rst_n fell in cycle %0d, not %0d", fall_cycle, k));
    rst_n_next = 1'b1;
    wait_release();
    wait_cycles(20);
    drain();
  endtask

  task automatic run_clock_reset();
    int lengths [6] = '{2, 2, 3, 5, 17, 2};
    real fractions [6] = '{0.02, 0.3, 0.49, 0.53, 0.75, 0.96};
    apb_write_reg(BORDER, 32'h0000_BEEF);
    apb_write_reg(TILE0, tile_word(8'd100, 8'd90));
    apb_write_reg(TILE1, tile_word(8'd127, 8'd33));
    fill_with_invert(1'b1, {1'b0, 7'd40, 1'b0}, 20);
    fill_with_invert(1'b0, {1'b1, 7'd0, 1'b0}, 1);
    generator = GENERATE_EDGES;

    for (int round = 0; round < 6; round++) begin
      // errors counted before the reset, cleared by it
      for (int i = 0; i < 8; i++) directed.push_back(make_request(1'b0, 1'b0, ROW, 0, 40 + i));
      read_percent = 50 + 10 * round;
      fill_percent = 100;
      wait_cycles(60 + int'($urandom % 40));
      clock_reset_pulse(lengths[round]);
      read_percent = 40;
      wait_cycles(100);
      drain();
      read_all_registers();
      read_everything();
      drain();
    end

    foreach (fractions[i]) reset_on_writes(fractions[i], (i == 3) ? 3 : 2);
    read_everything();

    // long reset: clock-side registers refuse, configuration still works
    rst_n_next = 1'b0;
    wait_cycles(120);
    apb_read_reg(STATUS);
    apb_write_reg(FILL_POS, 32'h0000_0155);
    apb_write_reg(ERR_COUNT, 32'h0);
    apb_read_reg(ERR_COUNT);
    apb_write_reg(BORDER, 32'h0000_1234);
    apb_read_reg(FILL_POS);
    wait_cycles(100);
    rst_n_next = 1'b1;
    wait_release();
    wait_cycles(200);
    read_all_registers();
    fill_beats(6);
    read_percent = 50;
    wait_cycles(300);
    drain();
    read_everything();
  endtask

  // presetn falls while a TILE0 write loads: both sides must end at their
  // reset values, and only requests inside the window may see another one
  task automatic preset_on_tile_write(realtime offset_from_setup);
    logic [31:0] rdata;
    logic slverr;
    int id;
    drain();
    apb_write_reg(CTRL, 32'h0);
    apb_write_reg(BORDER, 32'h0000_5A5A);
    apb_write_reg(TILE0, tile_word(8'd77, 8'd99));
    fill_percent = 30;
    for (int i = 0; i < 700; i++)
      directed.push_back((i % 2) ? make_request(1'b0, 1'b0, ROW, 64, int'($urandom % 128))
                                 : make_request(1'b0, 1'b0, BLOCK, 72 + int'($urandom % 32), 84 + int'($urandom % 20)));

    id = apb_issued;
    fork
      apb_transfer(1'b1, TILE0, tile_word(8'd100, 8'd90), rdata, slverr);
    join_none
    while (apb_started_id != id) @(apb_step);
    #(apb_setup_at + offset_from_setup - $realtime);
    preset_fall();
    preset_drive(1'b1);
    while (apb_finished <= id || cfg_settle_at >= 0.0) @(cycle_done);
    if (directed.size() < 300) fail("presetn on a TILE0 write: too few reads left after the window");
    while (directed.size() != 0) @(cycle_done);
    drain();
    read_all_registers();
  endtask

  // presetn falls before or after the setup edge of a transfer, or while it
  // waits for the clk side, away from the pclk edges
  task automatic preset_on_transfer(logic write, logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    int id = apb_issued;
    int delay_ps;
    do delay_ps = $urandom_range(300, 39700); while (delay_ps % 5000 < 200 || delay_ps % 5000 > 4800);
    fork
      apb_transfer(write, addr, $urandom, rdata, slverr);
    join_none
    while (apb_started_id != id) @(apb_step);
    #(apb_setup_at + real'(delay_ps) / 1000.0 - $realtime);
    preset_fall();
    preset_drive(1'b1);
    while (apb_finished <= id || !presetn || cfg_settle_at >= 0.0) @(apb_step);
  endtask

  task automatic transfers_cut_off();
    logic [11:0] unmapped = 12'h020 | 12'($urandom % 'h7E0);
    read_percent = 30;
    fill_percent = 30;
    for (int i = 0; i < 30; i++) begin
      apb_write_reg(TILE0, $urandom);
      case (i % 6)
        0: preset_on_transfer(1'b0, TILE0);
        1: preset_on_transfer(1'b0, ID);
        2: preset_on_transfer($urandom % 2, unmapped);
        3: preset_on_transfer(1'b1, STATUS);
        4: preset_on_transfer(1'b0, FILL_POS);
        default: preset_on_transfer(1'b0, STATUS);
      endcase
    end

    // clock-side transfers refused while rst_n is asserted
    rst_n_next = 1'b0;
    wait_cycles(80);
    for (int i = 0; i < 8; i++) preset_on_transfer(i % 2, (i % 4 < 2) ? ERR_COUNT : FILL_POS);
    rst_n_next = 1'b1;
    wait_release();
    drain();
    read_all_registers();
  endtask

  task automatic run_apb_reset();
    realtime offsets [6] = '{0.6, 4.6, 5.4, 9.4, 14.6, 15.4};
    apb_write_reg(BORDER, 32'h0000_5A5A);
    apb_write_reg(TILE0, tile_word(8'd77, 8'd99));
    apb_write_reg(TILE1, tile_word(8'd3, 8'd128));
    apb_write_reg(CTRL, 32'h1);
    fill_beats(10);
    apb_write_reg(CTRL, 32'h0);
    generator = GENERATE_EDGES;

    for (int round = 0; round < 5; round++) begin
      logic [31:0] rdata;
      logic slverr;
      read_percent = 50;
      fill_percent = 50;
      write_tiles_random();
      wait_cycles(100);

      // the last clock-side transfer before the reset must not be repeated by it
      drain();
      apb_write_reg((round % 4 == 0) ? ERR_COUNT : FILL_POS, $urandom);
      read_percent = 50;
      fill_percent = 50;
      wait_cycles(100);

      // abort a transfer in flight
      if (round % 2 == 0) begin
        // reads pause so that none straddles an aborted configuration write
        stop_traffic();
        wait_cycles(20);
        fork
          apb_transfer(1'b1, BORDER, $urandom, rdata, slverr);
        join_none
      end else begin
        fill_percent = 0;
        fork
          apb_transfer(1'b0, FILL_POS, 0, rdata, slverr);
        join_none
      end
      wait_pclk(1 + round % 2);
      preset_drive(1'b0);
      wait_cycles(4);
      read_percent = 50;
      fill_percent = 50;
      wait_pclk(round == 3 ? 0 : 2 + round);

      // a transfer whose setup phase is the cycle after release
      preset_value = 1'b1;
      preset_request = 1'b1;
      apb_read_reg((round % 2) ? TILE0 : FILL_POS);
      wait_cycles(200);
      drain();
      read_all_registers();
      read_everything();
    end

    foreach (offsets[i]) preset_on_tile_write(offsets[i]);
    transfers_cut_off();
    test_mode_resets();
  endtask

  // presetn falls in the access phase of a read of ID or CTRL while border reads stream
  task automatic test_mode_preset(int round);
    logic [31:0] rdata;
    logic slverr;
    int id;
    int delay_ps = $urandom_range(5300, 9700);
    drain();
    apb_write_reg(BORDER, 32'h0000_C35A ^ round);
    apb_write_reg(TILE0, tile_word(8'd77, 8'd99));
    for (int i = 0; i < 300; i++)
      directed.push_back(make_request(1'b0, 1'b0, (i % 2) ? ROW : BLOCK, 70 + int'($urandom % 40),
                                      int'($urandom % 128)));

    id = apb_issued;
    fork
      apb_transfer(1'b0, (round % 2) ? ID : CTRL, '0, rdata, slverr);
    join_none
    while (apb_started_id != id) @(apb_step);
    #(apb_setup_at + real'(delay_ps) / 1000.0 - $realtime);
    if (!apb_ready) fail("test mode: no apb_ready in the first access cycle of a read");
    preset_fall();
    #0.001;
    if (apb_ready) fail("test mode: apb_ready still 1 after presetn fell");

    // release with a read whose setup phase is in the next cycle
    preset_value = 1'b1;
    preset_request = 1'b1;
    apb_read_reg((round % 2) ? CTRL : ID);
    while (directed.size() != 0) @(cycle_done);
    drain();
    read_all_registers();
  endtask

  // test mode with scan_en at 0, entered while idle and left through a reset of both domains
  task automatic test_mode_resets();
    drain();
    test_mode = 1'b1;

    // registers and traffic
    read_all_registers();
    apb_write_reg(CTRL, 32'h1);
    apb_write_reg(FILL_POS, {23'h0, 1'b1, 7'd60, 1'b0});
    fill_beats(8);
    drain();
    apb_write_reg(CTRL, 32'h0);
    apb_write_reg(ERR_COUNT, 32'h0);
    write_tiles_random();
    read_all_registers();
    generator = GENERATE_EDGES;
    read_percent = 50;
    fill_percent = 50;
    wait_cycles(300);
    drain();
    read_all_registers();

    // rst_n with reads in flight and beats being written
    for (int round = 0; round < 6; round++) begin
      read_percent = 40 + 10 * round;
      fill_percent = 100;
      wait_cycles(30 + int'($urandom % 30));
      clock_reset_pulse(2 + round % 3);
      read_percent = 40;
      wait_cycles(60);
      drain();
    end
    read_all_registers();
    read_everything();

    for (int round = 0; round < 4; round++) test_mode_preset(round);
    read_everything();

    // The minimum reset widths are counted again from the mode change, when the
    // synchronizers take over from the ports.
    drain();
    rst_n_next = 1'b0;
    preset_drive(1'b0);
    while (rst_n || presetn) @(cycle_done);
    wait_pclk(3);
    test_mode = 1'b0;
    wait_cycles(100);
    rst_n_next = 1'b1;
    preset_drive(1'b1);
    wait_release();
    while (!presetn || cfg_settle_at >= 0.0) @(cycle_done);

    // functional operation again
    read_all_registers();
    write_tiles_random();
    read_percent = 50;
    fill_percent = 50;
    wait_cycles(400);
    drain();
    read_all_registers();
    read_everything();
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] rdata;
    logic slverr;
    read_all_registers();
    apb_gaps = 1'b0;
    read_all_registers();

    // every bit of the writable registers
    foreach (unmapped[i]) begin
      apb_write_reg(unmapped[i] | 12'($urandom % 4), $urandom);
      apb_read_reg(unmapped[i]);
    end
    for (int offset = 0; offset <= 'h1C; offset += 4) begin
      apb_write_reg(offset[11:0], 32'hFFFF_FFFF);
      read_all_registers();
      apb_write_reg(offset[11:0], 32'h0000_0000);
      read_all_registers();
    end
    apb_gaps = 1'b1;

    // address bits 1 and 0 are ignored
    for (int i = 0; i < 24; i++) begin
      logic [11:0] offset = 12'(4 * ($urandom % 9));
      if ($urandom % 2) apb_write_reg(offset | 12'($urandom % 4), $urandom);
      else apb_read_reg(offset | 12'($urandom % 4));
    end

    // status write is refused and clears nothing
    fill_with_invert(1'b1, {1'b1, 7'd3, 1'b0}, 2);
    apb_write_reg(CTRL, 32'h0);
    directed.push_back(make_request(1'b0, 1'b1, COLUMN, 0, 0));
    drain();
    read_all_registers();
    apb_write_reg(STATUS, 32'h0);
    apb_write_reg(ID, 32'h0);
    read_all_registers();
    apb_write_reg(ERR_COUNT, 32'h0);
    read_all_registers();

    // configuration writes in the middle of traffic
    read_percent = 70;
    fill_percent = 50;
    generator = GENERATE_EDGES;
    for (int i = 0; i < 12; i++) begin
      write_tiles_random();
      apb_read_reg(ID);
      apb_read_reg(TILE0);
      apb_read_reg(FILL_POS);
      wait_cycles(int'($urandom % 100));
    end

    preset_after_fill_position();
    write_cut_off_then_idle();
  endtask

  // presetn ends a clock-side write in its first cycles, and the idle bus then
  // shows a FILL_POS write of other data. With a slow clk the clk side acts on
  // the cut-off write only after that, and must still use its own values.
  task automatic write_cut_off_then_idle();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] rdata;
      logic slverr;
      logic [8:0] position;
      int id;
      int delay_ps;
      do delay_ps = $urandom_range(300, 14700); while (delay_ps % 5000 < 200 || delay_ps % 5000 > 4800);
      drain();
      apb_write_reg(ERR_COUNT, 32'h0);
      position = fill_position();
      apb_idle = '{write: 1'b1, addr: FILL_POS, wdata: {23'h0, ~position}, id: -1};
      apb_idle_fixed = 1'b1;

      // either write leaves FILL_POS as it is, whether it takes effect or not
      id = apb_issued;
      fork
        apb_transfer(1'b1, (i % 2) ? FILL_POS : ERR_COUNT, {23'h0, (i % 2) ? position : ~position}, rdata, slverr);
      join_none
      while (apb_started_id != id) @(apb_step);
      #(apb_setup_at + real'(delay_ps) / 1000.0 - $realtime);
      preset_fall();
      preset_drive(1'b1);
      while (apb_finished <= id || !presetn || cfg_settle_at >= 0.0) @(apb_step);
      apb_idle_fixed = 1'b0;
      apb_read_reg(FILL_POS);
      apb_read_reg(ERR_COUNT);
    end
  endtask

  // presetn right after a FILL_POS write, which must not be repeated when the
  // clk side leaves reset; a slow clk makes the request synchronizer lag
  task automatic preset_after_fill_position();
    for (int i = 0; i < 8; i++) begin
      logic [8:0] position = 9'($urandom);
      drain();
      apb_write_reg(FILL_POS, {23'h0, position});
      fill_beats(2);
      drain();
      preset_drive(1'b0);
      preset_drive(1'b1);
      while (!presetn || cfg_settle_at >= 0.0) @(cycle_done);
      fill_beats(2);
      drain();
      for (int step = 0; step < 4; step++) begin
        logic [8:0] segment = position + 9'(step);
        directed.push_back(make_request(1'b0, segment[8], ROW, 64 * int'(segment[0]), int'(segment[7:1])));
      end
      drain();
    end
  endtask

  // err_count stops at 0xFFFF
  task automatic saturate_error_count();
    fill_with_invert(1'b1, {1'b1, 7'd100, 1'b0}, 2);
    apb_write_reg(CTRL, 32'h0);
    apb_write_reg(TILE1, tile_word(8'd128, 8'd128));
    apb_write_reg(ERR_COUNT, 32'h0);
    for (int chunk = 0; chunk < 66; chunk++) begin
      for (int i = 0; i < 1000; i++)
        directed.push_back(make_request(1'($urandom % 2), 1'b1, ROW, int'($urandom % 65), 100));
      while (directed.size() > 100) @(cycle_done);
    end
    drain();
    read_all_registers();
    for (int i = 0; i < 5; i++) directed.push_back(make_request(1'b0, 1'b1, BLOCK, 1, 98));
    drain();
    read_all_registers();
    apb_write_reg(ERR_COUNT, 32'h0);
    read_all_registers();
  endtask

  task automatic clock_reset_mixed();
    rst_n_next = 1'b0;
    wait_cycles(2 + int'($urandom % 19));
    rst_n_next = 1'b1;
    wait_release();
  endtask

  task automatic run_mixed();
    for (int round = 0; round < 60; round++) begin
      case ($urandom % 9)
        0: write_tiles_random();
        1: begin
          drain();
          apb_write_reg(CTRL, $urandom);
        end
        2: begin
          fill_percent = 0;
          apb_write_reg(FILL_POS, $urandom);
          apb_read_reg(FILL_POS);
        end
        3: clock_reset_mixed();
        4: begin
          preset_drive(1'b0);
          wait_pclk(int'($urandom % 3));
          preset_drive(1'b1);
        end
        5: begin
          drain();
          read_all_registers();
          if ($urandom % 2) apb_write_reg(ERR_COUNT, $urandom);
        end
        6: begin
          read_percent = 100;
          fill_percent = 100;
          wait_cycles(int'($urandom % 80));
        end
        7: begin
          drain();
          read_everything();
        end
        default: apb_read_reg(12'(4 * ($urandom % 10)));
      endcase
      generator = $urandom % 3;
      read_percent = int'($urandom % 101);
      fill_percent = int'($urandom % 101);
      wait_cycles(50 + int'($urandom % 250));
    end

    preset_after_fill_position();
  endtask

  task automatic run_workload();
    int window_start, window_end, reads_start, beats_start, reads_end, beats_end;
    read_percent = 75;
    fill_percent = 100;
    wait_cycles(1000);
    window_start = cycle;
    reads_start = reads_offered;
    beats_start = beats_taken;
    wait_cycles(10000);
    window_end = cycle;
    reads_end = reads_offered;
    beats_end = beats_taken;
    drain();
    $display("FIGURE access_rate_pct %0.2f",
             100.0 * real'((reads_end - reads_start) + (beats_end - beats_start)) / real'(window_end - window_start));
    $display("FIGURE read_latency_cycles %0d", latency_max);
    if (latency_min != 9 || latency_max != 9)
      fail($sformatf("read latency from %0d to %0d cycles", latency_min, latency_max));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (test_name == "workload") max_cycles = 20000;
    if (test_name == "parity") max_cycles = 120000;
    if (test_name == "apb_reset") max_cycles = 60000;
    start_run();
    case (test_name)
      "shapes":   run_shapes();
      "border":   run_border();
      "parity":   run_parity();
      "order":    run_order();
      "reset":    run_clock_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      "workload": run_workload();
      "mixed":    run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule

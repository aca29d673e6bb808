// ============================================================================
// ring_host.svh : streams and ring host of the ring checks
// ============================================================================

  localparam real CLK_HALF_NS   = 0.5;
  localparam real RING_HALF_NS  = 2.5;
  localparam real RING_START_NS = 1.7;
  localparam int  BEATS         = 4096;
  localparam int  COLORS        = 3;
  localparam int  FRAMES_MAX    = 250;
  localparam int  ERROR_LIMIT   = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        den_valid  = 1'b0;
  wire         den_ready;
  logic [47:0] den_data   = '0;
  wire         ph_valid;
  logic        ph_ready   = 1'b1;
  wire  [39:0] ph_data;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_en    = 1'b0;
  logic        ring_upd   = 1'b0;
  logic [15:0] ring_din   = '0;
  wire  [15:0] ring_dout;
  logic        scan_en    = 1'b0;
  logic [20:0] scan_in    = '0;
  wire  [20:0] scan_out;

  cps_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // A phase step stretches one low half of ring_clk, which moves every later
  // ring edge against clk.
  longint  cycle           = 0;
  longint  ring_edges      = 0;
  realtime ring_rise_time  = 0.0;
  real     ring_stretch_ns = 0.0;

  always #(CLK_HALF_NS) clk = ~clk;

  always @(posedge clk)
    cycle++;

  initial begin
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_rise_time = $realtime;
  end

  // Time from the last rising clk edge to a rising ring_clk edge
  function automatic real ring_phase(realtime rise);
    real since = rise - CLK_HALF_NS;
    return since - $floor(since);
  endfunction

  // Moves the following ring edges to rise phase_ns after a clk edge
  task automatic set_ring_phase(input real phase_ns);
    real step;
    @(posedge ring_clk);
    step = phase_ns - ring_phase($realtime);
    ring_stretch_ns = step - $floor(step);
    @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  int unsigned random_state = 32'h2f6b_71c3;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Result bookkeeping
  // ==========================================================================
  int     errors      = 0;
  string  first_error = "";
  longint cycle_limit = 2000000;

  function automatic void report_error(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  task automatic finish_check(input string summary);
    if (errors == 0) begin
      $display("%s PASS: %s", CHECK, summary);
    end else begin
      $display("%s FAIL: %s; %0d errors, first: %s", CHECK, summary, errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle == cycle_limit) begin
      report_error($sformatf("watchdog: %0d cycles", cycle));
      finish_check("stopped by the watchdog");
    end
  end

  // ==========================================================================
  // Density planes
  // ==========================================================================
  // A colour marked in case_colour carries the plane read by load_case, every
  // other colour is black.
  logic [47:0] case_beats  [BEATS];
  bit          case_colour [FRAMES_MAX][COLORS];

  task automatic load_case(input string path);
    int    fd;
    int    value;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("density case %s missing", path));
      finish_check("no density case");
    end
    void'($fgets(line, fd));
    for (int row = 0; row < 128; row++)
      for (int column = 0; column < 128; column++) begin
        if ($fscanf(fd, "%d", value) != 1) begin
          report_error($sformatf("density case %s short at row %0d", path, row));
          finish_check("short density case");
        end
        case_beats[32 * row + column / 4][12 * (column % 4) +: 12] = 12'(value);
      end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Phase receiver
  // ==========================================================================
  // Every phase of a black colour equals the PHASE_OFFSET of its frame, which
  // the first black beat of the frame gives.
  int          snk_frame    = 1;
  int          snk_color    = 0;
  int          snk_beat     = 0;
  int          frames_done  = 0;
  bit          ph_offered   = 1'b0;
  logic [39:0] ph_seen      = '0;
  int          frame_offset     [FRAMES_MAX];
  longint      last_phase_cycle [FRAMES_MAX];

  initial
    foreach (frame_offset[n])
      frame_offset[n] = -1;

  function automatic void take_phase_beat(logic [39:0] data);
    if ($isunknown(data)) begin
      report_error($sformatf("unknown phase beat %h in frame %0d colour %0d beat %0d",
                             data, snk_frame, snk_color, snk_beat));
    end else if (!case_colour[snk_frame][snk_color]) begin
      if (frame_offset[snk_frame] < 0)
        frame_offset[snk_frame] = data[9:0];
      if (data !== {4{10'(frame_offset[snk_frame])}})
        report_error($sformatf("phase beat %h in frame %0d colour %0d beat %0d, offset %0d",
                               data, snk_frame, snk_color, snk_beat, frame_offset[snk_frame]));
    end
    snk_beat++;
    if (snk_beat == BEATS) begin
      snk_beat = 0;
      snk_color++;
      if (snk_color == COLORS) begin
        last_phase_cycle[snk_frame] = cycle;
        frames_done = snk_frame;
        snk_color   = 0;
        snk_frame++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      snk_frame  = 1;
      snk_color  = 0;
      snk_beat   = 0;
      ph_offered = 1'b0;
    end else begin
      if (ph_offered)
        take_phase_beat(ph_seen);
      ph_offered = ph_valid === 1'b1 && ph_ready;
      ph_seen    = ph_data;
    end
  end

  // ==========================================================================
  // Density source
  // ==========================================================================
  // All stream activity is on the falling clk edge. A beat offered there is
  // taken at the next rising edge when den_ready is 1, which the next falling
  // edge then counts. Frames are numbered from 1 after the core reset.
  bit      source_on     = 1'b0;
  bit      source_pause  = 1'b0;
  int      boundary_hold [FRAMES_MAX];
  int      src_frame     = 1;
  int      src_color     = 0;
  int      src_beat      = 0;
  int      frames_begun  = 0;
  bit      den_offered   = 1'b0;
  longint  first_beat_cycle [FRAMES_MAX];
  realtime first_beat_time  [FRAMES_MAX];

  // The hold of frame n counts from the last phase beat of frame n - 1
  function automatic bit frame_released(int frame);
    if (frame == 1 || src_color != 0 || src_beat != 0 || boundary_hold[frame] == 0)
      return 1'b1;
    return frames_done >= frame - 1 && cycle >= last_phase_cycle[frame - 1] + boundary_hold[frame];
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      src_frame   = 1;
      src_color   = 0;
      src_beat    = 0;
      den_valid   = 1'b0;
      den_offered = 1'b0;
    end else begin
      if (den_offered) begin
        if (src_color == 0 && src_beat == 0) begin
          first_beat_cycle[src_frame] = cycle;
          first_beat_time[src_frame]  = $realtime - CLK_HALF_NS;
          frames_begun = src_frame;
        end
        src_beat++;
        if (src_beat == BEATS) begin
          src_beat = 0;
          src_color++;
          if (src_color == COLORS) begin
            src_color = 0;
            src_frame++;
          end
        end
      end

      den_valid = source_on && !source_pause && src_frame < FRAMES_MAX && frame_released(src_frame);
      den_data  = case_colour[src_frame][src_color] ? case_beats[src_beat] : '0;
      den_offered = den_valid && den_ready === 1'b1;
    end
  end

  // ==========================================================================
  // Ring host
  // ==========================================================================
  // Ring inputs change on the falling ring_clk edge, where ring_dout is also
  // read. At a falling edge the next rising edge is number ring_edges + 1.
  typedef logic [15:0] ring_words_t [6];

  longint ring_free_edge = -1;

  // Waits for a falling edge unless the last access ended in this low phase
  task automatic ring_fall();
    if (ring_clk !== 1'b0 || ring_edges != ring_free_edge)
      @(negedge ring_clk);
  endtask

  function automatic ring_words_t configuration(int nvc, int sweeps, int scale, int offset);
    ring_words_t words = '{default: 16'h0000};
    words[0] = 16'(nvc);
    words[1] = 16'(sweeps);
    words[2] = 16'(scale);
    words[3] = 16'(offset);
    return words;
  endfunction

  // Six shifts, REG5's word first, then the update at the next edge
  task automatic ring_write(input ring_words_t words, output longint update_edge);
    for (int i = 5; i >= 0; i--) begin
      if (i == 5)
        ring_fall();
      else
        @(negedge ring_clk);
      ring_en  = 1'b1;
      ring_upd = 1'b0;
      ring_din = words[i];
    end
    @(negedge ring_clk);
    ring_en     = 1'b0;
    ring_upd    = 1'b1;
    ring_din    = '0;
    update_edge = ring_edges + 1;
    @(negedge ring_clk);
    ring_upd       = 1'b0;
    ring_free_edge = ring_edges;
  endtask

  // Update at rising edge number update_edge, or at the next edge if that
  // has passed, then six shifts with ring_dout fed back to ring_din
  task automatic ring_read(input longint update_edge, output ring_words_t words,
                           output longint taken_edge, output realtime update_time);
    ring_fall();
    while (ring_edges + 1 < update_edge)
      @(negedge ring_clk);
    ring_en    = 1'b0;
    ring_upd   = 1'b1;
    taken_edge = ring_edges + 1;
    for (int i = 5; i >= 0; i--) begin
      @(negedge ring_clk);
      if (i == 5)
        update_time = ring_rise_time;
      words[i] = ring_dout;
      ring_upd = 1'b0;
      ring_en  = 1'b1;
      ring_din = ring_dout;
    end
    @(negedge ring_clk);
    ring_en        = 1'b0;
    ring_din       = '0;
    ring_free_edge = ring_edges;
  endtask

  function automatic bit status_busy(logic [15:0] status);
    return status[0];
  endfunction

  function automatic bit status_pending(logic [15:0] status);
    return status[1];
  endfunction

  function automatic int status_frames(logic [15:0] status);
    return int'(status[15:8]);
  endfunction

  // ==========================================================================
  // Power-up
  // ==========================================================================
  // Both resets are low from time zero. The ring leaves reset first and is
  // written before the core leaves it, so frame 1 runs with this set.
  task automatic power_up(input ring_words_t words);
    longint update_edge;
    repeat (4) @(posedge ring_clk);
    repeat (8) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_write(words, update_edge);
    repeat (4) @(posedge ring_clk);
    source_on = 1'b1;
    #(0.3);
    rst_n = 1'b1;
  endtask

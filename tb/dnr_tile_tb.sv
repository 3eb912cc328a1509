// MAC tile testbench

module dnr_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 16;
  localparam int NARROW_LANES = 9;
  localparam int BEATS = LANES / 2;
  localparam int RESULT_LATENCY = 8;
  localparam int LAST_SPACING = 16;
  localparam int RESET_CYCLES = 6;

  typedef enum int {WIDE, NARROW, MIXED} group_t;

  typedef struct packed {
    logic       valid;
    logic       kind;
    logic       first;
    logic       last;
    logic       pset;
    logic       narrow;
    logic [1:0] pidx;
  } control_t;

  typedef struct {
    longint      due;
    logic [15:0] data;
    logic [15:0] mask;
    int          group;
  } beat_t;

  // Clock and reset
  real  period_ns = 0.694;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #1;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // Ports
  control_t           in_control = '0;
  logic [8*LANES-1:0] wt_in_data = '0;
  logic [7:0]         act_data = '0;
  control_t           out_control;
  logic [8*LANES-1:0] wt_out_data;
  logic [15:0]        res_data;
  logic               res_valid;
  logic               scan_out;

  dnr_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wt_in_valid   (in_control.valid),
    .wt_in_kind    (in_control.kind),
    .wt_in_first   (in_control.first),
    .wt_in_last    (in_control.last),
    .wt_in_pset    (in_control.pset),
    .wt_in_narrow  (in_control.narrow),
    .wt_in_pidx    (in_control.pidx),
    .wt_in_data    (wt_in_data),
    .act_data      (act_data),
    .wt_out_valid  (out_control.valid),
    .wt_out_kind   (out_control.kind),
    .wt_out_first  (out_control.first),
    .wt_out_last   (out_control.last),
    .wt_out_pset   (out_control.pset),
    .wt_out_narrow (out_control.narrow),
    .wt_out_pidx   (out_control.pidx),
    .wt_out_data   (wt_out_data),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .scan_en       (1'b0),
    .scan_in       (1'b0),
    .scan_out      (scan_out)
  );

  // Reporting
  longint watchdog_cycles = 100000;

  function automatic string stamp();
    return $sformatf("[%12.3f ns]", $realtime);
  endfunction

  function automatic void note(input string text);
    $display("%s %s", stamp(), text);
  endfunction

  // Print the verdict before $error, because $error stops a Verilator run at once
  task automatic fail(input string text);
    $display("%s FAIL: %s", stamp(), text);
    $display("BENCH FAIL %s", text);
    $error("%s", text);
    $finish;
  endtask

  // The bench keeps its own generator, so that a seed gives the same stream in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [8*LANES-1:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Reference of the tile
  logic [7:0]  out_byte [LANES];
  bit          out_known [LANES];
  logic [31:0] acc [LANES];
  logic [15:0] scale [2][LANES];
  logic [4:0]  shift [2][LANES];
  beat_t       beats [$];

  function automatic logic [7:0] requantize(input logic [31:0] value, input logic [15:0] factor,
                                            input logic [4:0] amount);
    longint product;
    longint bias;
    longint rounded;
    product = longint'($signed(value)) * longint'({1'b0, factor});
    bias = 0;
    if (amount > 0) begin
      bias = longint'(1) <<< (amount - 1);
      if (product < 0) begin
        bias -= 1;
      end
    end
    rounded = (product + bias) >>> amount;
    if (rounded > 127) begin
      return 8'h7F;
    end
    if (rounded < -128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  function automatic bit lane_active(input control_t control, input int lane);
    return control.kind || !(control.narrow && lane >= NARROW_LANES);
  endfunction

  // Checker
  longint   cycle = 0;
  bit       checking = 1'b0;
  control_t last_control = '0;
  int       groups_closed = 0;
  longint   beats_checked = 0;
  longint   bytes_unsaturated = 0;
  longint   narrow_words = 0;
  longint   parameter_words = 0;

  always @(posedge clk) begin : check_outputs
    control_t          word;
    logic signed [7:0] weight_byte;
    logic signed [7:0] act_byte;
    int                product;
    logic [7:0]        even;
    logic [7:0]        odd;
    beat_t             beat;

    // compare the outputs of this cycle
    if (checking) begin
      if (out_control !== last_control) begin
        fail($sformatf("wt_out control %b, expected %b (valid kind first last pset narrow pidx)",
                       out_control, last_control));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_known[lane] && wt_out_data[8*lane +: 8] !== out_byte[lane]) begin
          fail($sformatf("wt_out_data byte %0d is %h, expected %h", lane, wt_out_data[8*lane +: 8],
                         out_byte[lane]));
        end
      end
      if (beats.size() > 0 && beats[0].due < cycle) begin
        fail($sformatf("beat due in cycle %0d of group %0d was missed", beats[0].due, beats[0].group));
      end
      if (res_valid === 1'b1) begin
        if (beats.size() == 0 || beats[0].due != cycle) begin
          fail($sformatf("res_valid high in cycle %0d with no beat due (data %h)", cycle, res_data));
        end
        beat = beats.pop_front();
        if ((res_data & beat.mask) !== (beat.data & beat.mask)) begin
          fail($sformatf("group %0d beat %0d: res_data %h, expected %h under mask %h", beat.group,
                         beats_checked % BEATS, res_data, beat.data, beat.mask));
        end
        for (int half = 0; half < 2; half++) begin
          if (beat.mask[8*half] && beat.data[8*half +: 8] != 8'h7F && beat.data[8*half +: 8] != 8'h80) begin
            bytes_unsaturated++;
          end
        end
        beats_checked++;
      end else if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is %b", res_valid));
      end else if (beats.size() > 0 && beats[0].due == cycle) begin
        fail($sformatf("res_valid low in cycle %0d, when beat %0d of group %0d was due", cycle,
                       beats_checked % BEATS, beats[0].group));
      end
    end

    // apply the word that is on wt_in_data in this cycle
    word = last_control;
    if (word.valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_active(word, lane)) begin
          out_byte[lane] = wt_in_data[8*lane +: 8];
          out_known[lane] = 1'b1;
        end
      end
      if (word.kind) begin
        parameter_words++;
        for (int channel = 0; channel < LANES; channel++) begin
          case (word.pidx)
            2'd0:    if (channel < BEATS) scale[word.pset][channel] = wt_in_data[16*channel +: 16];
            2'd1:    if (channel >= BEATS) scale[word.pset][channel] = wt_in_data[16*(channel-BEATS) +: 16];
            2'd2:    shift[word.pset][channel] = wt_in_data[8*channel +: 5];
            default: fail("parameter word with pidx 3");
          endcase
        end
      end else begin
        if (word.narrow) begin
          narrow_words++;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_active(word, lane)) begin
            weight_byte = wt_in_data[8*lane +: 8];
            act_byte = act_data;
            product = weight_byte * act_byte;
            acc[lane] = word.first ? product : acc[lane] + product;
          end
        end
        if (word.last) begin
          for (int index = 0; index < BEATS; index++) begin
            even = requantize(acc[2*index], scale[word.pset][2*index], shift[word.pset][2*index]);
            odd = requantize(acc[2*index+1], scale[word.pset][2*index+1], shift[word.pset][2*index+1]);
            beat.due = cycle + RESULT_LATENCY + index;
            beat.data = {odd, even};
            beat.mask = {{8{!(word.narrow && 2*index+1 >= NARROW_LANES)}},
                         {8{!(word.narrow && 2*index >= NARROW_LANES)}}};
            beat.group = groups_closed;
            beats.push_back(beat);
          end
          groups_closed++;
        end
      end
    end

    last_control = in_control;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run reached %0d cycles", watchdog_cycles));
    end
    cycle++;
  end

  // Generator
  longint       step_cycle = 0;
  logic [127:0] next_data = '0;
  logic [7:0]   next_act = '0;
  longint       last_word_cycle = -LAST_SPACING;
  longint       drain_end [2] = '{-1, -1};
  int           group_counts [3] = '{0, 0, 0};

  // Drive this step's control with the data that the previous step announced
  task automatic step(input control_t control, input logic [127:0] data, input logic [7:0] act);
    @(posedge clk);
    in_control <= control;
    wt_in_data <= next_data;
    act_data <= next_act;
    next_data = data;
    next_act = act;
    step_cycle++;
  endtask

  // The fields beside valid are random in idle cycles, because they must change nothing
  task automatic idle();
    control_t control;
    control = control_t'(random_word());
    control.valid = 1'b0;
    step(control, random_data(), 8'(random_word()));
  endtask

  function automatic logic [127:0] parameter_data(input int index);
    logic [127:0] data;
    int           bits;
    data = '0;
    for (int channel = 0; channel < LANES; channel++) begin
      bits = random_below(17);
      if (index < 2 && channel < BEATS) begin
        data[16*channel +: 16] = 16'(random_word() & ((32'd1 << bits) - 1));
      end else if (index == 2) begin
        data[8*channel +: 8] = 8'(random_word());
        if (!chance(10)) begin
          data[8*channel +: 5] = 5'(bits + random_below(15));
        end
      end
    end
    return data;
  endfunction

  task automatic send_parameter(input bit set, input int index);
    control_t control;
    control = control_t'(random_word());
    control.valid = 1'b1;
    control.kind = 1'b1;
    control.pset = set;
    control.pidx = 2'(index);
    step(control, parameter_data(index), 8'(random_word()));
  endtask

  // Write a set only while no group in flight uses it. The word of the next
  // step lands two cycles on, and the drain reads the set until its last beat.
  function automatic bit set_free(input bit set, input bit busy, input bit busy_set);
    return !(busy && busy_set == set) && step_cycle + 2 > drain_end[set];
  endfunction

  task automatic filler(input bit busy, input bit busy_set, input int parameter_percent);
    bit set;
    set = 1'(random_word());
    if (!set_free(set, busy, busy_set)) begin
      set = !set;
    end
    if (set_free(set, busy, busy_set) && chance(parameter_percent)) begin
      send_parameter(set, random_below(3));
    end else begin
      idle();
    end
  endtask

  task automatic send_group(input group_t kind, input int words, input bit set);
    control_t control;
    for (int index = 0; index < words; index++) begin
      while (chance(25)) begin
        filler(1'b1, set, 40);
      end
      if (index == words - 1) begin
        while (step_cycle + 2 < last_word_cycle + LAST_SPACING) begin
          filler(1'b1, set, 40);
        end
      end
      control = control_t'(random_word());
      control.valid = 1'b1;
      control.kind = 1'b0;
      control.first = index == 0;
      control.last = index == words - 1;
      control.pset = set;
      // Keep the first and last words of a mixed group wide. An idle lane
      // ignores first, so a narrow first word would leave it adding to the
      // previous group's sum.
      case (kind)
        WIDE:    control.narrow = 1'b0;
        NARROW:  control.narrow = 1'b1;
        default: control.narrow = index > 0 && index < words - 1 && chance(50);
      endcase
      step(control, random_data(), 8'(random_word()));
    end
    last_word_cycle = step_cycle + 1;
    drain_end[set] = last_word_cycle + RESULT_LATENCY + BEATS;
    group_counts[kind]++;
  endtask

  // Test sequence
  initial begin : main
    int     seed;
    int     groups;
    int     max_words;
    int     words;
    group_t kind;
    bit     set;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 300;
    end
    if (!$value$plusargs("words=%d", max_words)) begin
      max_words = 20;
    end
    seed_random(seed);
    for (int lane = 0; lane < LANES; lane++) begin
      out_known[lane] = 1'b0;
    end
    #2;
    note($sformatf("seed %0d, %0d groups of up to %0d words, clk period %0.3f ns", seed, groups, max_words,
                   period_ns));

    // hold the reset, then judge the outputs from the release on
    repeat (RESET_CYCLES) idle();
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (4) idle();

    // write both parameter sets
    for (int index = 0; index < 6; index++) begin
      while (chance(30)) begin
        idle();
      end
      send_parameter(1'(index % 2), (index / 2 + seed) % 3);
    end

    for (int group = 0; group < groups; group++) begin
      words = chance(10) ? 1 + random_below(2) : 1 + random_below(max_words);
      kind = group_t'(random_below(3));
      if (kind == MIXED && words < 3) begin
        kind = WIDE;
      end
      set = 1'(random_word());
      send_group(kind, words, set);

      // pause between groups, at times past the whole drain
      if (chance(10)) begin
        repeat (20 + random_below(20)) filler(1'b0, 1'b0, 20);
      end else begin
        repeat (random_below(4)) filler(1'b0, 1'b0, 40);
      end

      if ((group + 1) % 50 == 0) begin
        note($sformatf("%0d groups sent, %0d beats checked", group + 1, beats_checked));
      end
    end

    // let the last drain end
    repeat (RESULT_LATENCY + BEATS + 8) idle();

    if (beats.size() != 0) begin
      fail($sformatf("%0d result beats never came", beats.size()));
    end
    if (beats_checked != BEATS * groups) begin
      fail($sformatf("%0d beats checked for %0d groups", beats_checked, groups));
    end
    note($sformatf("groups: %0d wide, %0d narrow, %0d mixed; %0d narrow and %0d parameter words",
                   group_counts[WIDE], group_counts[NARROW], group_counts[MIXED], narrow_words,
                   parameter_words));
    note($sformatf("%0d beats checked, %0d result bytes inside the saturation limits", beats_checked,
                   bytes_unsaturated));
    note($sformatf("seed %0d passed in %0d cycles", seed, cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule

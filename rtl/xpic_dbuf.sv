// ===========================================================================
// xpic_dbuf.sv : beat delay buffer on twelve SRAM macros
// ===========================================================================

module xpic_dbuf
  import xpic_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              push,
  input  logic [BEAT_W-1:0] push_data,
  input  logic              pop,
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_data,
  output logic              empty,
  output logic              overrun_event
);

  localparam int MACROS     = 12;
  localparam int WORD_BEATS = 3;
  localparam int WORD_W     = WORD_BEATS * BEAT_W;
  localparam int ADDR_W     = 8;
  localparam int CAPACITY   = WORD_BEATS * (1 << ADDR_W);
  localparam int COUNT_W    = $clog2(CAPACITY + 1);

  // Word indexes carry one bit above the address, so that a word and the
  // one stored 256 words later never compare equal.
  localparam int INDEX_W    = ADDR_W + 1;

  // Occupancy
  logic [COUNT_W-1:0] count;
  logic               full;
  logic               push_take;
  logic               pop_take;

  assign full          = (count == COUNT_W'(CAPACITY));
  assign empty         = (count == '0);
  assign push_take     = push & ~full;
  assign pop_take      = pop & head_valid;
  assign overrun_event = push & full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push_take & ~pop_take) begin
      count <= count + 1'b1;
    end else if (pop_take & ~push_take) begin
      count <= count - 1'b1;
    end
  end

  // Write pointer
  logic [1:0]         write_phase;
  logic [INDEX_W-1:0] write_word;
  logic               word_done;

  assign word_done = push_take & (write_phase == 2'(WORD_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= '0;
      write_word  <= '0;
    end else if (word_done) begin
      write_phase <= '0;
      write_word  <= write_word + 1'b1;
    end else if (push_take) begin
      write_phase <= write_phase + 1'b1;
    end
  end

  // Word under construction
  logic [WORD_BEATS-2:0][BEAT_W-1:0] build_beat;

  for (genvar b = 0; b < WORD_BEATS - 1; b++) begin : g_build
    logic              build_clk;
    logic [BEAT_W-1:0] beat;

    xpic_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_take & (write_phase == 2'(b))),
      .test_enable (scan_en),
      .gclk        (build_clk)
    );

    always_ff @(posedge build_clk) begin
      beat <= push_data;
    end

    assign build_beat[b] = beat;
  end

  // Staged word
  // The last beat of a word goes straight into the staged word, which
  // drives A_DIN of all twelve macros and stays until the next word is done.
  logic [WORD_W-1:0] stage_word;
  logic              stage_clk;
  logic              stage_pending;

  xpic_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= {push_data, build_beat[1], build_beat[0]};
  end

  // Port schedule
  // Word k+1 is fetched into prefetch slot (k+1) mod 2 once the head is in
  // word k. The fetch is a read, or the write of the staged word when that
  // word is the one due, which takes its write-through copy. A read is due
  // only in the first cycle after the head enters a word, so reads are at
  // least three cycles apart and never wait. A staged write that meets a
  // read goes one cycle later, before the next word can be staged. A fetch
  // lands three edges after it is decided, the earliest the head can leave
  // word k, and a word that has not landed is read from the staged word or
  // the word under construction.
  logic [INDEX_W-1:0] head_word;
  logic [INDEX_W-1:0] written;
  logic [INDEX_W-1:0] fetch_word;
  logic [INDEX_W-1:0] fetch_ahead;
  logic               fetch_open;
  logic               read_go;
  logic               write_go;
  logic               fetch_go;

  assign fetch_ahead = fetch_word - head_word;
  assign fetch_open  = (fetch_ahead < INDEX_W'(2));
  assign read_go     = fetch_open & (fetch_word != written);
  assign write_go    = stage_pending & ~read_go;
  assign fetch_go    = read_go | (write_go & fetch_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pending <= 1'b0;
    end else if (word_done) begin
      stage_pending <= 1'b1;
    end else if (write_go) begin
      stage_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write_go) begin
      written <= written + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word <= '0;
    end else if (fetch_go) begin
      fetch_word <= fetch_word + 1'b1;
    end
  end

  // Macro inputs
  logic              mem_enable;
  logic              mem_write;
  logic [ADDR_W-1:0] mem_addr;
  logic              access_fetch;
  logic              return_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable   <= 1'b0;
      mem_write    <= 1'b0;
      access_fetch <= 1'b0;
      return_fetch <= 1'b0;
    end else begin
      mem_enable   <= read_go | write_go;
      mem_write    <= write_go;
      access_fetch <= fetch_go;
      return_fetch <= access_fetch;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= read_go ? fetch_word[ADDR_W-1:0] : written[ADDR_W-1:0];
  end

  // SRAM macros
  logic [WORD_W-1:0] mem_dout;

  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    xpic_sram_256x48 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (mem_enable),
      .write     (mem_write),
      .addr      (mem_addr),
      .din       (stage_word[LANE_W*m +: LANE_W]),
      .dout      (mem_dout[LANE_W*m +: LANE_W])
    );
  end

  // Prefetch slots
  // Fetches land in word order, so the slot is given by the landing count.
  logic [INDEX_W-1:0]     landed;
  logic [1:0][WORD_W-1:0] prefetch_word;

  for (genvar s = 0; s < 2; s++) begin : g_prefetch
    logic              prefetch_clk;
    logic [WORD_W-1:0] word;

    xpic_clock_gate u_gate (
      .clk         (clk),
      .enable      (return_fetch & (landed[0] == 1'(s))),
      .test_enable (scan_en),
      .gclk        (prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      word <= mem_dout;
    end

    assign prefetch_word[s] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed <= '0;
    end else if (return_fetch) begin
      landed <= landed + 1'b1;
    end
  end

  // Read pointer
  logic [1:0] head_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_phase <= '0;
      head_word  <= '0;
    end else if (pop_take & (head_phase == 2'(WORD_BEATS - 1))) begin
      head_phase <= '0;
      head_word  <= head_word + 1'b1;
    end else if (pop_take) begin
      head_phase <= head_phase + 1'b1;
    end
  end

  // Head source
  // The landing count trails the head by one word when a write-through
  // lands after the head has already taken that word from the staged word.
  logic [INDEX_W-1:0] landed_ahead;
  logic               head_in_prefetch;
  logic               head_in_stage;
  logic               head_in_build;

  assign landed_ahead     = landed - head_word;
  assign head_in_prefetch = ~landed_ahead[INDEX_W-1] & (landed_ahead != '0);
  assign head_in_stage    = (head_word + 1'b1 == write_word);
  assign head_in_build    = (head_word == write_word) & (head_phase < write_phase);

  // Registered head select
  // The source of the head is decided one edge ahead, from the next values
  // of the pointers, so that the head multiplexers start at registers and
  // not at the pointer arithmetic. The decision equals the one above in
  // every cycle, which the assertion below checks in simulation; at reset
  // all pointers are zero, which selects beat 0 under construction. Each lane
  // has its own copy of the one-hot select, so that a copy fans out only to
  // the multiplexers of its own lane and its own three macros.
  localparam int SOURCES = 2 * WORD_BEATS + WORD_BEATS + WORD_BEATS - 1;

  logic [INDEX_W-1:0] landed_next;
  logic [INDEX_W-1:0] head_word_next;
  logic [1:0]         head_phase_next;
  logic [INDEX_W-1:0] write_word_next;
  logic [1:0]         write_phase_next;
  logic [INDEX_W-1:0] landed_ahead_next;
  logic               in_prefetch_next;
  logic               in_stage_next;
  logic               in_build_next;
  logic [SOURCES-1:0] select_next;

  assign landed_next      = return_fetch ? landed + 1'b1 : landed;
  assign head_word_next   = (pop_take & (head_phase == 2'(WORD_BEATS - 1))) ? head_word + 1'b1 : head_word;
  assign head_phase_next  = (pop_take & (head_phase == 2'(WORD_BEATS - 1))) ? 2'd0 :
                            pop_take ? head_phase + 1'b1 : head_phase;
  assign write_word_next  = word_done ? write_word + 1'b1 : write_word;
  assign write_phase_next = word_done ? 2'd0 : push_take ? write_phase + 1'b1 : write_phase;

  assign landed_ahead_next = landed_next - head_word_next;
  assign in_prefetch_next  = ~landed_ahead_next[INDEX_W-1] & (landed_ahead_next != '0);
  assign in_stage_next     = (head_word_next + 1'b1 == write_word_next);
  assign in_build_next     = (head_word_next == write_word_next) & (head_phase_next < write_phase_next);

  // Sources in order: slot 0 beats 0 to 2, slot 1 beats 0 to 2, staged word
  // beats 0 to 2, then the beats under construction 0 and 1
  always_comb begin
    select_next = '0;
    for (int k = 0; k < WORD_BEATS; k++) begin
      select_next[k]                  = in_prefetch_next & ~head_word_next[0] & (head_phase_next == 2'(k));
      select_next[WORD_BEATS + k]     = in_prefetch_next &  head_word_next[0] & (head_phase_next == 2'(k));
      select_next[2 * WORD_BEATS + k] = ~in_prefetch_next & in_stage_next & (head_phase_next == 2'(k));
    end
    for (int b = 0; b < WORD_BEATS - 1; b++) begin
      select_next[3 * WORD_BEATS + b] = ~in_prefetch_next & ~in_stage_next & (head_phase_next[0] == 1'(b));
    end
  end

  logic valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_prefetch_next | in_stage_next | in_build_next;
    end
  end

  assign head_valid = valid_q;

  // The registered decision equals the one from the present pointers. After
  // a reset exactly one select bit is set in every cycle, so a select of
  // all zeros is the state before the first reset, which is not judged; a
  // valid head with no select fails.
  logic [SOURCES-1:0] select_now;

  assign select_now = {
    ~head_in_prefetch & ~head_in_stage &  head_phase[0],
    ~head_in_prefetch & ~head_in_stage & ~head_phase[0],
    ~head_in_prefetch &  head_in_stage & (head_phase == 2'd2),
    ~head_in_prefetch &  head_in_stage & (head_phase == 2'd1),
    ~head_in_prefetch &  head_in_stage & (head_phase == 2'd0),
     head_in_prefetch &  head_word[0]  & (head_phase == 2'd2),
     head_in_prefetch &  head_word[0]  & (head_phase == 2'd1),
     head_in_prefetch &  head_word[0]  & (head_phase == 2'd0),
     head_in_prefetch & ~head_word[0]  & (head_phase == 2'd2),
     head_in_prefetch & ~head_word[0]  & (head_phase == 2'd1),
     head_in_prefetch & ~head_word[0]  & (head_phase == 2'd0)};

  for (genvar l = 0; l < LANES; l++) begin : g_head
    (* keep *) logic [SOURCES-1:0] select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select <= SOURCES'(1) << (3 * WORD_BEATS);
      end else begin
        select <= select_next;
      end
    end

    always_comb begin
      head_data[LANE_W*l +: LANE_W] = '0;
      for (int k = 0; k < WORD_BEATS; k++) begin
        head_data[LANE_W*l +: LANE_W] |= {LANE_W{select[k]}}
          & prefetch_word[0][BEAT_W*k + LANE_W*l +: LANE_W];
        head_data[LANE_W*l +: LANE_W] |= {LANE_W{select[WORD_BEATS + k]}}
          & prefetch_word[1][BEAT_W*k + LANE_W*l +: LANE_W];
        head_data[LANE_W*l +: LANE_W] |= {LANE_W{select[2 * WORD_BEATS + k]}}
          & stage_word[BEAT_W*k + LANE_W*l +: LANE_W];
      end
      for (int b = 0; b < WORD_BEATS - 1; b++) begin
        head_data[LANE_W*l +: LANE_W] |= {LANE_W{select[3 * WORD_BEATS + b]}}
          & build_beat[b][LANE_W*l +: LANE_W];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((select == '0 && !valid_q) || select === select_now)
          else $error("registered head select of lane %0d differs from the pointers", l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (valid_q === (head_in_prefetch | head_in_stage | head_in_build))
        else $error("registered head valid differs from the pointers");
    end
  end

endmodule

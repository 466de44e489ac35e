// Event queue and alarms

module pta_event_queue
  import pta_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           async_rst_n,
  input  logic           alarm_async_rst_n,
  input  logic           scan_en,

  input  configuration_t configuration,

  input  logic           model_event_valid,
  input  logic [63:0]    model_event_word,
  output logic           model_event_ready,
  input  logic           reorder_event_valid,
  input  logic [63:0]    reorder_event_word,
  output logic           reorder_event_ready,
  input  logic           picture_event_valid,
  input  logic [63:0]    picture_event_word,
  output logic           picture_event_ready,

  output logic [63:0]    evt_tdata,
  output logic           evt_tvalid,
  input  logic           evt_tready,

  output logic [15:0]    ptp_alarm,
  output logic [1:0]     events_dropped_increment
);

  localparam int SOURCES    = 3;
  localparam int CANDIDATES = SOURCES + 1;

  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][63:0] source_word;
  logic                     ready;

  assign source_valid = {picture_event_valid, reorder_event_valid, model_event_valid};
  assign source_word  = {picture_event_word, reorder_event_word, model_event_word};

  assign model_event_ready   = ready;
  assign reorder_event_ready = ready;
  assign picture_event_ready = ready;

  // stage the incoming events
  // The sources' outputs arrive late in the cycle, so they go into these registers and nowhere else.
  logic [SOURCES-1:0]       staged_q;
  logic [SOURCES-1:0][63:0] staged_word_q;
  logic [SOURCES-1:0]       dropped_q;
  logic                     offered_q;
  logic                     staged_two_q;
  logic                     staged_three_q;
  logic                     several_valid;

  assign several_valid = (source_valid[0] & source_valid[1]) | (source_valid[0] & source_valid[2]) |
                         (source_valid[1] & source_valid[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q       <= '0;
      dropped_q      <= '0;
      offered_q      <= 1'b0;
      staged_two_q   <= 1'b0;
      staged_three_q <= 1'b0;
    end else begin
      staged_q       <= source_valid & {SOURCES{ready}};
      dropped_q      <= source_valid & ~{SOURCES{ready}};
      offered_q      <= source_valid != '0;
      staged_two_q   <= several_valid & ready;
      staged_three_q <= (&source_valid) & ready;
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_stage
    logic        stage_clk;
    logic [63:0] word_q;

    pta_clock_gate u_gate (
      .clk        (clk),
      .enable     (source_valid[s] & ready),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word_q <= source_word[s];
    end

    assign staged_word_q[s] = word_q;
  end

  // track the FIFO
  logic [3:0]  fifo_count_q;
  logic [5:2]  count_at_most_q;
  logic [2:0]  write_pointer_q;
  logic [2:0]  read_pointer_q;
  logic        head_valid_q;
  logic        fifo_pop;
  logic        report_pending_q;
  logic        report_due;
  logic [31:0] dropped_count_q;
  logic [31:0] dropped_total;
  logic        write_report;

  assign fifo_pop   = evt_tvalid & evt_tready;
  assign report_due = report_pending_q | (dropped_q != '0);

  // A report waits until only two words are stored, so that one report carries many drops and the events behind it
  // find room. No word is staged while a report is due, because ready stays low from the first drop until then.
  assign write_report = report_due & count_at_most_q[2];

  // Words are written in this order: the report, then the buffer model, reorder buffer and picture checks.
  logic [CANDIDATES-1:0]       candidate_valid;
  logic [CANDIDATES-1:0][63:0] candidate_word;

  assign candidate_valid = {staged_q, write_report};
  assign candidate_word  = {staged_word_q, event_word(EVENT_EVENTS_DROPPED, 8'd0, 4'd0, 48'(dropped_total))};

  // place each word behind the ones before it
  logic [CANDIDATES-1:0][2:0] candidate_slot;
  logic [2:0]                 write_count;

  always_comb begin
    write_count = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_slot[c] = write_pointer_q + write_count;
      write_count       = write_count + 3'(candidate_valid[c]);
    end
  end

  // Words written together land in consecutive slots. The slots are banked by their two low bits, so each bank
  // takes at most one word a cycle and every slot needs only its bank's word.
  logic [CANDIDATES-1:0][1:0] candidate_bank;
  logic [3:0][63:0]           bank_word;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    assign candidate_bank[c] = candidate_slot[c][1:0];
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [63:0] word;

    always_comb begin
      word = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidate_valid[c] && candidate_bank[c] == 2'(b)) begin
          word = word | candidate_word[c];
        end
      end
    end

    assign bank_word[b] = word;
  end

  // store the words
  logic [EVENT_DEPTH-1:0]       storage_write;
  logic [EVENT_DEPTH-1:0]       storage_clk;
  logic [EVENT_DEPTH-1:0][63:0] storage_q;

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : g_storage
    logic [63:0] word_q;

    always_comb begin
      storage_write[i] = 1'b0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidate_valid[c] && candidate_slot[c] == 3'(i)) begin
          storage_write[i] = 1'b1;
        end
      end
    end

    pta_clock_gate u_gate (
      .clk        (clk),
      .enable     (storage_write[i]),
      .test_enable(scan_en),
      .gated_clk  (storage_clk[i])
    );

    always_ff @(posedge storage_clk[i]) begin
      word_q <= bank_word[i % 4];
    end

    assign storage_q[i] = word_q;
  end

  // The host's ready arrives late in the cycle, so both outcomes of a pop are formed first and it only selects.
  // The count is also kept as flags against the thresholds that ready needs.
  logic [3:0] written_count;
  logic [3:0] next_fifo_count;
  logic       next_head_valid;
  logic [5:2] next_at_most;

  assign written_count   = fifo_count_q + 4'(write_count);
  assign next_fifo_count = fifo_pop ? written_count - 4'd1 : written_count;
  assign next_head_valid = fifo_pop ? (written_count > 4'd1) : (written_count != 4'd0);

  for (genvar k = 2; k <= 5; k++) begin : g_at_most
    assign next_at_most[k] = fifo_pop ? (written_count <= 4'(k + 1)) : (written_count <= 4'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count_q    <= '0;
      count_at_most_q <= '1;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      head_valid_q    <= 1'b0;
    end else begin
      fifo_count_q    <= next_fifo_count;
      count_at_most_q <= next_at_most;
      write_pointer_q <= write_pointer_q + write_count;
      head_valid_q    <= next_head_valid;
      if (fifo_pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
    end
  end

  // The queue takes a word from every source only while three words are free, counting staged words as taken, and
  // never while a report is due and not yet written. An event offered in the last cycle was either staged or made a
  // report due, so the input stage's counts and the due report give the words taken from flops.
  assign ready = count_at_most_q[5] & (~offered_q | count_at_most_q[4]) & (~staged_two_q | count_at_most_q[3]) &
                 (~staged_three_q | count_at_most_q[2]) & (~report_due | count_at_most_q[2]);

  // The head is kept in its own register so that the event port is driven straight from flops.
  // With two words or more stored the next head is already in the FIFO. Otherwise it can only be the first staged
  // word written in this cycle. A report is always written behind exactly two stored words, because it is due only
  // after a drop, which leaves at least five, and the FIFO empties by one word a cycle at most.
  logic [63:0] first_word;
  logic [63:0] head_q;

  always_comb begin
    first_word = staged_word_q[SOURCES-1];
    for (int s = SOURCES - 2; s >= 0; s--) begin
      if (staged_q[s]) begin
        first_word = staged_word_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop || !head_valid_q) begin
      head_q <= (fifo_count_q >= 4'd2) ? storage_q[read_pointer_q + 3'd1] : first_word;
    end
  end

  assign evt_tdata  = head_q;
  assign evt_tvalid = head_valid_q & async_rst_n;

  // count dropped events
  // A report carries the drops registered in its own cycle too, so it covers every event dropped before the
  // first one that the queue takes after it.
  logic [1:0]  drop_count;
  logic [32:0] dropped_sum;

  assign drop_count    = 2'(dropped_q[0]) + 2'(dropped_q[1]) + 2'(dropped_q[2]);
  assign dropped_sum   = 33'(dropped_count_q) + 33'(drop_count);
  assign dropped_total = dropped_sum[32] ? 32'hFFFF_FFFF : dropped_sum[31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count_q          <= '0;
      report_pending_q         <= 1'b0;
      events_dropped_increment <= '0;
    end else begin
      dropped_count_q          <= write_report ? 32'd0 : dropped_total;
      report_pending_q         <= report_due & ~write_report;
      events_dropped_increment <= drop_count;
    end
  end

  // Up to three words of one class can be written in a cycle, and every word needs a strobe of its own.
  // Each class therefore counts the strobes it still owes and gives one a cycle. The FIFO bounds the debt at
  // eight, because the queue takes no more words than it passes on plus its depth.
  logic [63:0]                class_table;
  logic [CANDIDATES-1:0][3:0] alarm_class;
  logic [15:0][2:0]           class_hits_q;
  logic [15:0][3:0]           owed_q;
  logic [15:0]                strobe_q;
  logic [15:0]                alarm_launch_q;

  assign class_table    = configuration.alarm_class;
  assign alarm_class[0] = class_table[4*EVENT_EVENTS_DROPPED +: 4];

  for (genvar s = 0; s < SOURCES; s++) begin : g_class
    assign alarm_class[s+1] = class_table[4*staged_word_q[s][63:60] +: 4];
  end

  for (genvar k = 0; k < 16; k++) begin : g_alarm
    logic [2:0] hits;
    logic [3:0] available;

    // count the words of this class
    always_comb begin
      hits = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        hits = hits + 3'(candidate_valid[c] && alarm_class[c] == 4'(k));
      end
    end

    assign available = owed_q[k] + 4'(class_hits_q[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        class_hits_q[k] <= '0;
        owed_q[k]       <= '0;
        strobe_q[k]     <= 1'b0;
      end else begin
        class_hits_q[k] <= configuration.alarm_enable[k] ? hits : 3'd0;
        strobe_q[k]     <= available != 4'd0;
        owed_q[k]       <= available - 4'(available != 4'd0);
      end
    end
  end

  // The launch flops sit at the time unit's corner, across the die, so they take a registered strobe and nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_launch_q <= '0;
    end else begin
      alarm_launch_q <= strobe_q;
    end
  end

  assign ptp_alarm = alarm_launch_q & {16{alarm_async_rst_n}};

endmodule

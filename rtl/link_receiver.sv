module link_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        counter_rst_n,
  input  logic        count_enable,
  input  logic        link_valid,
  input  logic        link_start,
  input  logic [15:0] link_data,
  input  logic [8:0]  read_pointer,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [8:0]  commit_pointer,
  output logic [15:0] link_repairs_gray,
  output logic [15:0] fifo_drops_gray
);

  typedef enum logic [2:0] {
    SEEK,
    IDLE,
    DISCARD,
    HEADER,
    DATA
  } frame_state_t;

  // input registers
  logic        word_valid;
  logic        word_start;
  logic [15:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= link_valid;
      word_start <= link_start & link_valid;
      word <= link_data;
    end
  end

  // framing state
  frame_state_t state;
  logic         store;
  logic [15:0]  header_word;
  logic [3:0]   words_left;
  logic         odd_word;
  logic [15:0]  low_word;
  logic [8:0]   write_pointer;

  // header checks
  logic [4:0]  header_width;
  logic        width_bad;
  logic [2:0]  entries_needed;
  logic [8:0]  entries_used;
  logic        space_ok;
  logic        cluster_open;

  assign header_width = word[12:8];
  assign width_bad = header_width > 5'd16;
  assign entries_needed = 3'd1 + 3'((header_width + 5'd3) >> 2);
  assign entries_used = commit_pointer - read_pointer;
  assign space_ok = ({1'b0, entries_used} + 10'(entries_needed)) <= 10'd256;
  assign cluster_open = (state == HEADER) || (state == DATA);

  // word handling
  frame_state_t state_next;
  logic         store_next;
  logic [3:0]   words_left_next;
  logic         odd_word_next;
  logic [8:0]   write_pointer_next;
  logic [8:0]   commit_pointer_next;
  logic         emit;
  logic [31:0]  entry;
  logic         complete;
  logic [1:0]   repair_events;
  logic         fifo_drop;

  always_comb begin
    state_next = state;
    store_next = store;
    words_left_next = words_left;
    odd_word_next = odd_word;
    write_pointer_next = write_pointer;
    commit_pointer_next = commit_pointer;
    emit = 1'b0;
    entry = {word, low_word};
    complete = 1'b0;
    repair_events = 2'd0;
    fifo_drop = 1'b0;

    if (word_valid && word_start) begin
      if (cluster_open) begin
        repair_events = repair_events + 2'd1;
        write_pointer_next = commit_pointer;
      end
      if (width_bad) begin
        repair_events = repair_events + 2'd1;
        state_next = DISCARD;
      end else begin
        store_next = space_ok;
        fifo_drop = ~space_ok;
        state_next = HEADER;
      end
    end else if (word_valid) begin
      case (state)
        IDLE: begin
          repair_events = 2'd1;
          state_next = DISCARD;
        end
        HEADER: begin
          emit = 1'b1;
          entry = {word, header_word};
          words_left_next = 4'((header_word[12:8] + 5'd1) >> 1);
          odd_word_next = 1'b0;
          complete = header_word[12:8] == 5'd0;
          state_next = DATA;
        end
        DATA: begin
          emit = odd_word || (words_left == 4'd1);
          entry = odd_word ? {word, low_word} : {16'd0, word};
          words_left_next = words_left - 4'd1;
          odd_word_next = ~odd_word;
          complete = words_left == 4'd1;
        end
        default: begin
        end
      endcase
    end

    if (emit && store) begin
      write_pointer_next = write_pointer + 9'd1;
    end

    if (complete) begin
      state_next = IDLE;
      if (store) begin
        commit_pointer_next = write_pointer_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEEK;
      store <= 1'b0;
      header_word <= '0;
      words_left <= '0;
      odd_word <= 1'b0;
      low_word <= '0;
      write_pointer <= '0;
      commit_pointer <= '0;
    end else begin
      state <= state_next;
      store <= store_next;
      words_left <= words_left_next;
      odd_word <= odd_word_next;
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      if (word_valid && word_start) begin
        header_word <= word;
      end
      if (word_valid && (state == DATA) && !odd_word) begin
        low_word <= word;
      end
    end
  end

  // fifo write port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= emit & store;
      write_address <= write_pointer[7:0];
      write_data <= entry;
    end
  end

  // event synchronizers
  // A reset bit clears the event sources asynchronously to link_clk, and count_enable may have seen
  // no link_clk edge yet when it does, so the events pass two kept stages before the mask. The mask
  // is a two-stage synchronizer on the same clock, so it samples the reset request at the same edge
  // as the first event stage, and the request is set at least a core cycle before the reset acts.
  logic [2:0] event_sources;
  logic [2:0] event_synced;

  assign event_sources = {fifo_drop, repair_events};

  for (genvar i = 0; i < 3; i++) begin : g_event_sync
    synchronizer u_sync (
      .clk   (clk),
      .rst_n (counter_rst_n),
      .d     (event_sources[i]),
      .q     (event_synced[i])
    );
  end

  // repair and drop events
  logic [1:0] repair_pulse;
  logic       drop_pulse;
  logic [1:0] repair_backlog;
  logic [2:0] repair_total;
  logic [15:0] link_repairs;
  logic [15:0] fifo_drops;

  assign repair_total = 3'(repair_pulse) + 3'(repair_backlog);

  // two repairs can meet in one word (a bad header that cuts a cluster short), and the
  // gray output may move by one step per cycle, so the second repair is counted next cycle
  always_ff @(posedge clk or negedge counter_rst_n) begin
    if (!counter_rst_n) begin
      repair_pulse <= '0;
      drop_pulse <= 1'b0;
      repair_backlog <= '0;
      link_repairs <= '0;
      fifo_drops <= '0;
      link_repairs_gray <= '0;
      fifo_drops_gray <= '0;
    end else begin
      repair_pulse <= count_enable ? event_synced[1:0] : 2'd0;
      drop_pulse <= count_enable & event_synced[2];
      if (repair_total != 3'd0) begin
        link_repairs <= link_repairs + 16'd1;
        repair_backlog <= 2'(repair_total - 3'd1);
      end
      if (drop_pulse) begin
        fifo_drops <= fifo_drops + 16'd1;
      end
      link_repairs_gray <= link_repairs ^ (link_repairs >> 1);
      fifo_drops_gray <= fifo_drops ^ (fifo_drops >> 1);
    end
  end

endmodule

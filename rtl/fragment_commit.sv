module fragment_commit #(
  parameter int NUM_LANES = rockjumper_pkg::NUM_LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      commit_valid,
  input  logic                      commit_first,
  input  logic                      commit_last,
  input  logic [7:0]                commit_crossing,
  input  logic [2:0]                commit_count,
  input  logic [NUM_LANES*32-1:0]   commit_records,

  input  logic [5:0]                latency,
  input  logic [15:0]               idle_limit,

  input  logic                      next_pending,
  input  logic [7:0]                next_crossing,
  input  logic                      issue,
  input  logic [7:0]                issue_crossing,
  input  logic                      fifo_high,
  output logic                      window_wait,

  output logic                      head_valid,
  output logic [5:0]                head_count,
  output logic                      head_overflow,
  input  logic                      advance,

  output logic [NUM_LANES-1:0]      write_valid,
  output logic [3*NUM_LANES-1:0]    write_bank,
  output logic [8*NUM_LANES-1:0]    write_address,
  output logic [32*NUM_LANES-1:0]   write_data,

  output logic                      window_drop,
  output logic [2:0]                slot_drop_count,
  output logic                      cluster_accepted,
  output logic                      buffer_empty,
  output logic [7:0]                read_pointer
);

  import rockjumper_pkg::*;

  // commit input registers
  logic                     slice_valid;
  logic                     slice_first;
  logic                     slice_last;
  logic [7:0]               slice_crossing;
  logic [2:0]               slice_count;
  logic [NUM_LANES*32-1:0]  slice_records;
  logic [WINDOW-1:0]        slice_select;

  // the fill counter is selected by a one-hot register, decoded as the slice arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_first <= 1'b0;
      slice_last <= 1'b0;
      slice_crossing <= '0;
      slice_count <= '0;
      slice_records <= '0;
      slice_select <= '0;
    end else begin
      slice_valid <= commit_valid;
      slice_first <= commit_first;
      slice_last <= commit_last;
      slice_crossing <= commit_crossing;
      slice_count <= commit_count;
      slice_records <= commit_records;
      slice_select <= WINDOW'(1) << commit_crossing[5:0];
    end
  end

  // latency and restart reach, registered from the control value, which is never 0
  logic [5:0] latency_value;
  logic [5:0] reach_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_value <= 6'd1;
      reach_limit <= '0;
    end else begin
      latency_value <= latency;
      reach_limit <= latency - 6'd1;
    end
  end

  // ordering state
  logic                          empty;
  logic [7:0]                    base;
  logic [5:0]                    high_offset;
  logic [6:0]                    closed_count;
  logic [7:0]                    newest_offset;
  logic [WINDOW-1:0][5:0]        fill;
  logic [WINDOW-1:0]             overflow;
  logic [7:0]                    last;
  logic                          last_valid;
  logic [15:0]                   idle_count;
  logic                          emptying;

  // The next cluster's distances from the read pointer and from the passed crossing are taken a
  // cycle ahead, against the read pointer after this cycle's advance, and the issue uses them. A
  // restart moves the read pointer otherwise, but only in a cycle that issues a cluster, and
  // clusters issue at least two cycles apart.
  logic [7:0]  distance_stay;
  logic [7:0]  distance_step;
  logic        next_ahead;
  logic [7:0]  issue_offset;
  logic [7:0]  behind_stay;
  logic [7:0]  behind_step;
  logic        stepped;

  // both distances are formed before the reader's advance picks one, since the advance comes late
  assign distance_stay = next_crossing - base;
  assign distance_step = next_crossing - base - 8'd1;
  assign next_ahead = advance ? distance_step[7] ^ distance_step[6] : distance_stay[7] ^ distance_stay[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_offset <= '0;
      behind_stay <= '0;
      behind_step <= '0;
      stepped <= 1'b0;
    end else begin
      issue_offset <= advance ? distance_step : distance_stay;
      behind_stay <= last - next_crossing;
      behind_step <= base - next_crossing;
      stepped <= advance;
    end
  end

  // hold of a cluster ahead of the window
  // A cluster ahead of the window waits at the assembler, and the link's words wait in the fifo, until
  // the reader has freed its slots. Near a full fifo it goes on instead and is dropped, since the
  // port is then overrun and a longer wait would drop whole clusters at the link.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait <= 1'b0;
    end else begin
      window_wait <= next_pending & ~empty & next_ahead & ~fifo_high;
    end
  end

  // window verdict at the issue
  logic [7:0]  behind_last;
  logic [7:0]  ahead_of_last;
  logic        stale;
  logic        issue_in_window;
  logic        issue_ahead;
  logic        verdict;
  logic        issue_accept;
  logic        issue_drop;
  logic        restart;
  logic        raise_high;

  assign behind_last = stepped ? behind_step : behind_stay;
  assign ahead_of_last = 8'd0 - behind_last;
  assign stale = last_valid & (behind_last < 8'(WINDOW));
  assign issue_in_window = issue_offset < 8'(WINDOW);
  assign issue_ahead = issue_offset[7] ^ issue_offset[6];
  assign verdict = empty ? ~stale : issue_in_window & ({1'b0, issue_offset[5:0]} >= closed_count);
  assign issue_accept = issue & verdict;
  assign issue_drop = issue & ~verdict;
  assign restart = issue_accept & empty;
  assign raise_high = issue_offset[5:0] > high_offset;

  // restart reach, L-1 below the crossing but never back to the passed one
  logic [7:0] reach;

  always_comb begin
    reach = {2'b00, reach_limit};
    if (last_valid && ahead_of_last <= reach) begin
      reach = ahead_of_last - 8'd1;
    end
  end

  // Stores still to come. Every issued cluster takes an entry with its verdict, and the entry
  // leaves with the cluster's last slice. Each entry also keeps the lowest accepted crossing issued
  // since it, so that the oldest entry gives the lowest crossing that closing must not reach.
  localparam int PENDING = 16;
  localparam int PENDING_BITS = $clog2(PENDING);

  logic [PENDING-1:0]          pending_accepted;
  logic [PENDING-1:0][7:0]     pending_crossing;
  logic [PENDING-1:0]          pending_low_valid;
  logic [PENDING-1:0][7:0]     pending_low;
  logic [PENDING_BITS-1:0]     pending_head;
  logic [PENDING_BITS-1:0]     pending_tail;
  logic [PENDING_BITS:0]       pending_count;
  logic                        pending_pop;
  logic [PENDING-1:0]          pending_live;

  assign pending_pop = slice_valid & slice_last;

  always_comb begin
    for (int i = 0; i < PENDING; i++) begin
      pending_live[i] = PENDING_BITS'(i - int'(pending_head)) < pending_count[PENDING_BITS-1:0] || pending_count[PENDING_BITS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_accepted <= '0;
      pending_crossing <= '0;
      pending_low_valid <= '0;
      pending_low <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
    end else begin
      if (issue_accept) begin
        for (int i = 0; i < PENDING; i++) begin
          if (pending_live[i] && (!pending_low_valid[i] || pending_low[i] - issue_crossing < 8'd128)) begin
            pending_low_valid[i] <= 1'b1;
            pending_low[i] <= issue_crossing;
          end
        end
      end

      if (issue) begin
        pending_accepted[pending_tail] <= issue_accept;
        pending_crossing[pending_tail] <= issue_crossing;
        pending_low_valid[pending_tail] <= issue_accept;
        pending_low[pending_tail] <= issue_crossing;
        pending_tail <= pending_tail + 1'b1;
      end

      if (pending_pop) begin
        pending_head <= pending_head + 1'b1;
      end

      pending_count <= pending_count + (PENDING_BITS + 1)'(issue) - (PENDING_BITS + 1)'(pending_pop);
    end
  end

  // The reader must not pass a crossing with a store to come, even once the rules have closed it,
  // since a late cluster judged before the crossing closed is stored after it. The oldest entry's
  // lowest crossing is kept in a register of its own, so that the reader's advance starts from a
  // compare of two registers rather than from the entry mux.
  logic       kept_low_valid;
  logic [7:0] kept_low;
  logic       low_next_valid;
  logic [7:0] low_next;
  logic       reader_blocked;

  always_comb begin
    if (pending_pop) begin
      low_next_valid = (pending_count > (PENDING_BITS + 1)'(1)) & pending_low_valid[pending_head + 1'b1];
      low_next = pending_low[pending_head + 1'b1];
    end else begin
      low_next_valid = kept_low_valid;
      low_next = kept_low;
    end
    if (issue_accept && (!low_next_valid || low_next - issue_crossing < 8'd128)) begin
      low_next_valid = 1'b1;
      low_next = issue_crossing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_low_valid <= 1'b0;
      kept_low <= '0;
    end else begin
      kept_low_valid <= low_next_valid;
      kept_low <= low_next;
    end
  end

  assign reader_blocked = kept_low_valid & (kept_low == base);

  // commit of a slice with the verdict of its issue
  logic accept;
  logic accept_first;

  assign accept = slice_valid & pending_accepted[pending_head];
  assign accept_first = accept & slice_first;

  // fill counter read, add and write back
  logic [5:0]            fill_now;
  logic [6:0]            fill_sum;
  logic [5:0]            fill_next;
  logic [NUM_LANES-1:0]  keep;
  logic [NUM_LANES-1:0][4:0] slot;
  logic [2:0]            kept;

  // the counter is read as the slice arrives, with this cycle's clear or commit of the
  // same crossing forwarded, so that the add starts from a register and not a 64-way mux
  logic same_read;
  logic same_slice;

  assign same_read = advance & (commit_crossing[5:0] == base[5:0]);
  assign same_slice = accept & (commit_crossing[5:0] == slice_crossing[5:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_now <= '0;
    end else if (same_read) begin
      fill_now <= '0;
    end else if (same_slice) begin
      fill_now <= fill_next;
    end else begin
      fill_now <= fill[commit_crossing[5:0]];
    end
  end

  assign fill_sum = 7'(fill_now) + 7'(slice_count);
  assign fill_next = (fill_sum > 7'(SLOTS)) ? 6'(SLOTS) : fill_sum[5:0];

  always_comb begin
    kept = '0;
    for (int k = 0; k < NUM_LANES; k++) begin
      slot[k] = fill_now[4:0] + 5'(k);
      keep[k] = (3'(k) < slice_count) & (fill_now + 6'(k) < 6'(SLOTS));
      kept = kept + 3'(keep[k]);
    end
  end

  // Newest crossing, as an offset from the read pointer. An issued cluster that is accepted or lies
  // ahead raises it, and so does a cluster waiting ahead at the assembler, so that closing follows
  // the link while nothing can be accepted.
  logic       announce;
  logic       raise_newest;
  logic [7:0] newest_now;
  logic [5:0] high_now;

  assign announce = window_wait & ~empty;
  assign raise_newest = (issue_accept | (issue & ~empty & issue_ahead) | announce) & (issue_offset > newest_offset);
  assign newest_now = raise_newest ? issue_offset : newest_offset;
  assign high_now = (issue_accept && raise_high) ? issue_offset[5:0] : high_offset;

  // Closing takes this cycle's raise, so that an empty crossing closed by the next one can be
  // skipped before the crossing after it is judged. The boundary is formed from registers for every
  // raise the issue can make, and the issue only selects one, to keep it off the arithmetic.
  function automatic logic [6:0] latency_boundary(input logic [7:0] newest, input logic [5:0] high,
                                                  input logic [5:0] latency_setting);
    logic [7:0] boundary;
    boundary = newest - 8'(latency_setting) + 8'd1;
    if (newest < 8'(latency_setting)) begin
      return 7'd0;
    end else if (boundary > 8'(high) + 8'd1) begin
      return 7'(high) + 7'd1;
    end else begin
      return 7'(boundary);
    end
  endfunction

  logic [5:0] high_raised;
  logic [6:0] boundary_kept;
  logic [6:0] boundary_high;
  logic [6:0] boundary_newest;
  logic [6:0] boundary_both;
  logic [6:0] boundary_now;
  logic [6:0] closed_latency;
  logic       idle_reached;
  logic       idle_close;
  logic       idle_forget;

  assign high_raised = raise_high ? issue_offset[5:0] : high_offset;
  assign boundary_kept = latency_boundary(newest_offset, high_offset, latency_value);
  assign boundary_high = latency_boundary(newest_offset, high_raised, latency_value);
  assign boundary_newest = latency_boundary(issue_offset, high_offset, latency_value);
  assign boundary_both = latency_boundary(issue_offset, high_raised, latency_value);

  always_comb begin
    case ({raise_newest, issue_accept})
      2'b00: boundary_now = boundary_kept;
      2'b01: boundary_now = boundary_high;
      2'b10: boundary_now = boundary_newest;
      default: boundary_now = boundary_both;
    endcase
  end

  assign closed_latency = (boundary_now > closed_count) ? boundary_now : closed_count;
  assign idle_close = ~empty & idle_reached & ~accept & ~issue;
  assign idle_forget = empty & idle_reached & ~accept & ~issue;
  assign emptying = ~empty & advance & (high_offset == '0) & ~issue_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_offset <= '0;
      empty <= 1'b1;
      base <= '0;
      high_offset <= '0;
      closed_count <= '0;
    end else if (empty) begin
      if (restart) begin
        empty <= 1'b0;
        base <= issue_crossing - reach;
        high_offset <= reach[5:0];
        newest_offset <= reach;
      end
      closed_count <= '0;
    end else begin
      if (emptying) begin
        empty <= 1'b1;
      end
      base <= base + 8'(advance);
      high_offset <= high_now - 6'(advance);
      newest_offset <= newest_now - 8'(advance);
      closed_count <= (idle_close ? 7'(high_offset) + 7'd1 : closed_latency) - 7'(advance);
    end
  end

  for (genvar i = 0; i < WINDOW; i++) begin : g_crossing
    logic read_here;
    logic commit_here;

    assign read_here = advance & (base[5:0] == 6'(i));
    assign commit_here = accept & slice_select[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill[i] <= '0;
        overflow[i] <= 1'b0;
      end else if (read_here) begin
        fill[i] <= '0;
        overflow[i] <= 1'b0;
      end else if (commit_here) begin
        fill[i] <= fill_next;
        if (fill_sum > 7'(SLOTS)) begin
          overflow[i] <= 1'b1;
        end
      end
    end
  end

  // passed crossing and idle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      last_valid <= 1'b0;
      idle_count <= '0;
    end else begin
      if (advance) begin
        last <= base;
        last_valid <= 1'b1;
      end else if (idle_forget) begin
        last_valid <= 1'b0;
      end

      if (accept || issue_accept || emptying) begin
        idle_count <= '0;
      end else if (idle_count != '1) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // idle_reached is (limit != 0) & (idle_count >= limit - 1), with the limit as the timing of the
  // other registers' writes has it: control_registers stores IDLE_LIMIT a cycle ahead of them, and
  // the comparison is formed here a cycle ahead, from the count's next value, and registered. The
  // 16-bit compare thus stays off the closing logic, and only the restart selects. It is 0 in the
  // first cycle after a reset, when the buffer is empty and last_valid is clear, so that neither
  // the idle close nor the idle forget can act in it.
  logic [15:0] idle_count_stepped;
  logic        idle_reached_counting;
  logic        idle_reached_restarted;

  assign idle_count_stepped = (idle_count != '1) ? idle_count + 16'd1 : idle_count;
  assign idle_reached_counting = (idle_limit != '0) & (idle_count_stepped >= idle_limit - 16'd1);
  assign idle_reached_restarted = (idle_limit == 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_reached <= 1'b0;
    end else if (accept || issue_accept || emptying) begin
      idle_reached <= idle_reached_restarted;
    end else begin
      idle_reached <= idle_reached_counting;
    end
  end

  // lane writes, one cycle after the fill update
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid[k] <= 1'b0;
        write_bank[3*k +: 3] <= '0;
        write_address[8*k +: 8] <= '0;
        write_data[32*k +: 32] <= '0;
      end else begin
        write_valid[k] <= accept & keep[k];
        write_bank[3*k +: 3] <= slot[k][2:0];
        write_address[8*k +: 8] <= {slice_crossing[5:0], slot[k][4:3]};
        write_data[32*k +: 32] <= slice_records[32*k +: 32];
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_drop <= 1'b0;
      slot_drop_count <= '0;
      cluster_accepted <= 1'b0;
    end else begin
      window_drop <= issue_drop;
      slot_drop_count <= accept ? slice_count - kept : 3'd0;
      cluster_accepted <= accept_first & (slice_count != '0);
    end
  end

  // The count at the read pointer is registered, which takes the 64-way read out of the loop
  // through the reader's skip and advance. After an advance it loads the next crossing's counter,
  // and a commit in the same cycle is forwarded. Every counter is zero while the buffer is empty,
  // and a restart stores nothing until its cluster reaches the commit.
  // The next crossing's index is a register of its own, so that no increment sits ahead of the read.
  logic [5:0] ahead;
  logic       commit_head;
  logic       commit_ahead;
  logic [5:0] head_fill;
  logic       head_fill_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= 6'd1;
    end else if (empty) begin
      if (restart) begin
        ahead <= issue_crossing[5:0] - reach[5:0] + 6'd1;
      end
    end else begin
      ahead <= ahead + 6'(advance);
    end
  end

  assign commit_head = accept & (slice_crossing[5:0] == base[5:0]);
  assign commit_ahead = accept & (slice_crossing[5:0] == ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_fill <= '0;
      head_fill_overflow <= 1'b0;
    end else if (empty) begin
      head_fill <= '0;
      head_fill_overflow <= 1'b0;
    end else if (advance) begin
      head_fill <= commit_ahead ? fill_next : fill[ahead];
      head_fill_overflow <= commit_ahead ? (overflow[ahead] | (fill_sum > 7'(SLOTS))) : overflow[ahead];
    end else if (commit_head) begin
      head_fill <= fill_next;
      head_fill_overflow <= head_fill_overflow | (fill_sum > 7'(SLOTS));
    end
  end

  // crossing at the read pointer
  assign head_valid = ~empty & (closed_count != '0) & ~reader_blocked;
  assign head_count = head_fill;
  assign head_overflow = head_fill_overflow;
  assign buffer_empty = empty;
  assign read_pointer = base;

`ifndef SYNTHESIS
  logic first_seen;
  logic more_slices;
  logic issue_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      more_slices <= 1'b0;
      issue_seen <= 1'b0;
    end else begin
      first_seen <= slice_valid & slice_first;
      issue_seen <= issue;
      if (slice_valid) begin
        more_slices <= ~slice_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && slice_valid) begin
      assert (!(slice_first && first_seen))
        else $error("first slices in consecutive cycles");
      assert (slice_first != more_slices)
        else $error("slice out of sequence");
      assert (pending_count != '0 && slice_crossing == pending_crossing[pending_head])
        else $error("slice without its issue entry");
    end
    if (rst_n && issue) begin
      assert (!issue_seen)
        else $error("clusters issued in consecutive cycles");
      assert (pending_count < (PENDING_BITS + 1)'(PENDING) || pending_pop)
        else $error("issue entries overflow");
      assert (empty || issue_offset == issue_crossing - base)
        else $error("distance taken a cycle ahead differs from the issued crossing's");
      assert (!(verdict && !empty && issue_ahead))
        else $error("cluster ahead of the window accepted");
    end
    if (rst_n && accept) begin
      assert (!empty && 8'(slice_crossing - base) < 8'(WINDOW))
        else $error("store outside the window");
    end
    if (rst_n && advance) begin
      assert (head_valid)
        else $error("read pointer advanced past an open crossing");
    end
    if (rst_n && !empty) begin
      assert (head_fill == fill[base[5:0]] && head_fill_overflow == overflow[base[5:0]])
        else $error("registered head count differs from the counter at the read pointer");
    end
    if (rst_n) begin
      assert (ahead == base[5:0] + 6'd1)
        else $error("next read index differs from the read pointer plus one");
    end
    if (rst_n && !empty) begin
      assert (newest_offset >= 8'(high_offset) && newest_offset < 8'(3 * WINDOW))
        else $error("newest crossing below the high crossing or out of range");
    end
    if (rst_n) begin
      assert (kept_low_valid == (pending_count != '0 && pending_low_valid[pending_head])
              && (!kept_low_valid || kept_low == pending_low[pending_head]))
        else $error("kept lowest crossing differs from the oldest entry's");
    end
    if (rst_n && empty) begin
      assert (fill == '0 && overflow == '0)
        else $error("fill counter set while the buffer is empty");
    end
  end

  // every accepted store to come lies in the window, at or above the lowest one kept
  always_ff @(posedge clk) begin
    if (rst_n && !empty) begin
      for (int i = 0; i < PENDING; i++) begin
        if (pending_live[i] && pending_accepted[i]) begin
          assert (8'(pending_crossing[i] - base) < 8'(WINDOW) && kept_low_valid
                  && 8'(pending_crossing[i] - base) >= 8'(kept_low - base))
            else $error("crossing with a store to come outside the window or below the kept lowest");
        end
      end
    end
  end
`endif

endmodule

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
  input  logic                      cluster_issued,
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
  logic                          follow;

  // Distances of the arriving crossing from the read pointer and from the passed crossing are taken
  // as the commit arrives, for the read pointer as it stands and as it is after this cycle's advance,
  // and the slice picks one by the registered advance. A restart moves the read pointer otherwise,
  // but only in a cycle that accepts a first slice, and first slices are at least two cycles apart.
  logic [7:0]  offset_stay;
  logic [7:0]  offset_step;
  logic [7:0]  behind_stay;
  logic [7:0]  behind_step;
  logic        stepped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_stay <= '0;
      offset_step <= '0;
      behind_stay <= '0;
      behind_step <= '0;
      stepped <= 1'b0;
    end else begin
      offset_stay <= commit_crossing - base;
      offset_step <= commit_crossing - base - 8'd1;
      behind_stay <= last - commit_crossing;
      behind_step <= base - commit_crossing;
      stepped <= advance;
    end
  end

  // window decision
  logic [7:0]  offset;
  logic [7:0]  behind_last;
  logic [7:0]  ahead_of_last;
  logic        stale;
  logic        decision;
  logic        accept;
  logic        accept_first;
  logic        raise_high;
  logic        drop_ahead;

  assign offset = stepped ? offset_step : offset_stay;
  assign behind_last = stepped ? behind_step : behind_stay;
  assign ahead_of_last = 8'd0 - behind_last;
  assign stale = last_valid & (behind_last < 8'(WINDOW));
  assign decision = empty ? ~stale : (offset < 8'(WINDOW)) & ({1'b0, offset[5:0]} >= closed_count);
  assign accept = slice_valid & (slice_first ? decision : follow);
  assign accept_first = accept & slice_first;
  assign raise_high = offset[5:0] > high_offset;
  assign drop_ahead = slice_valid & slice_first & ~empty & (offset[7] ^ offset[6]);
  assign emptying = ~empty & advance & (high_offset == '0) & ~accept_first;

  // restart after empty
  logic [7:0] reach;

  always_comb begin
    reach = {2'b00, reach_limit};
    if (last_valid && ahead_of_last <= reach) begin
      reach = ahead_of_last - 8'd1;
    end
  end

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

  // closing by latency follows the registered high offset one cycle later. It holds while the
  // second slice of an accepted cluster is still to come, so that no crossing closes between slices.
  logic       hold_close;
  logic [6:0] latency_boundary;
  logic [6:0] closed_latency;
  logic [6:0] closed_latency_next;
  logic [6:0] closed_idle_next;
  logic       idle_reached;
  logic       idle_close;
  logic       idle_forget;

  logic [7:0] newest_boundary;

  assign newest_boundary = newest_offset - 8'(latency_value) + 8'd1;
  assign latency_boundary = (newest_offset < 8'(latency_value)) ? 7'd0 :
                            (newest_boundary > 8'(high_offset) + 8'd1) ? 7'(high_offset) + 7'd1 :
                            7'(newest_boundary);
  assign closed_latency = (latency_boundary > closed_count) ? latency_boundary : closed_count;
  assign hold_close = accept_first & ~slice_last;
  assign closed_latency_next = hold_close ? closed_count - 7'(advance) : closed_latency - 7'(advance);
  assign closed_idle_next = 7'(high_offset) + {6'd0, ~advance};
  assign idle_reached = (idle_limit != '0) & (idle_count >= idle_limit - 16'd1);
  assign idle_close = ~empty & idle_reached & ~accept;
  assign idle_forget = empty & idle_reached & ~accept;

  // high offset after a raise, with and without the read pointer step
  logic [5:0] offset_next;

  assign offset_next = offset[5:0] - 6'(advance);

  // Newest crossing seen, as an offset from the read pointer. Besides accepted commits it takes a
  // cluster dropped ahead of the window and a cluster held at the assembler, so that closing follows
  // the link even while nothing can be accepted.
  logic       announce;
  logic [7:0] held_distance;
  logic [7:0] newest_candidate;
  logic       raise_newest;

  logic       held_ahead;

  assign held_ahead = announce & (held_distance[7] ^ held_distance[6]);
  assign newest_candidate = announce ? held_distance : offset;
  assign raise_newest = (held_ahead | drop_ahead | (accept_first & raise_high)) & (newest_candidate > newest_offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_offset <= '0;
    end else if (empty) begin
      if (accept_first) begin
        newest_offset <= reach;
      end
    end else if (raise_newest) begin
      newest_offset <= newest_candidate - 8'(advance);
    end else begin
      newest_offset <= newest_offset - 8'(advance);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
      base <= '0;
      high_offset <= '0;
      closed_count <= '0;
      follow <= 1'b0;
    end else begin
      if (slice_valid && slice_first) begin
        follow <= decision;
      end

      if (empty) begin
        if (accept_first) begin
          empty <= 1'b0;
          base <= slice_crossing - reach;
          high_offset <= reach[5:0];
        end
        closed_count <= '0;
      end else begin
        if (emptying) begin
          empty <= 1'b1;
        end
        base <= base + 8'(advance);
        if (accept_first && raise_high) begin
          high_offset <= offset_next;
        end else begin
          high_offset <= high_offset - 6'(advance);
        end
        closed_count <= idle_close ? closed_idle_next : closed_latency_next;
      end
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

      if (accept || emptying) begin
        idle_count <= '0;
      end else if (idle_count != '1) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // hold of a cluster ahead of the window
  // A cluster ahead of the window while crossing R is still open waits at the assembler, because it
  // closes the crossings whose slots it needs. Once the clusters before it are committed it is taken
  // as the newest crossing, and it goes on when the reader has freed its slot. With R already closed
  // the reader is behind, and the cluster goes on to be dropped. While the buffer is empty, a cluster
  // waits for the clusters on their way, so that it is judged against the window that they place.
  // The decision is taken a cycle ahead, from the assembler's next crossing and the read pointer
  // after this cycle's advance.
  logic [7:0] next_distance;
  logic       next_ahead;
  logic [4:0] in_flight;
  logic       restarting;

  assign next_distance = next_crossing - base - 8'(advance);
  assign next_ahead = next_distance[7] ^ next_distance[6];
  assign restarting = cluster_issued | (in_flight != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait <= 1'b0;
      held_distance <= '0;
      in_flight <= '0;
      announce <= 1'b0;
    end else begin
      window_wait <= next_pending & (empty ? restarting : next_ahead & (window_wait | (closed_count == '0)));
      held_distance <= next_distance;
      in_flight <= in_flight + 5'(cluster_issued) - 5'(slice_valid & slice_last);
      announce <= window_wait & (in_flight == '0);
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
      window_drop <= slice_valid & slice_first & ~decision;
      slot_drop_count <= accept ? slice_count - kept : 3'd0;
      cluster_accepted <= accept_first & (slice_count != '0);
    end
  end

  // The count at the read pointer is registered, which takes the 64-way read out of the loop
  // through the reader's skip and advance. After an advance it loads the next crossing's counter,
  // and a commit in the same cycle is forwarded. Every counter is zero while the buffer is empty,
  // so on leaving the empty state only the restarting cluster's own count can be at the pointer.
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
      if (accept_first) begin
        ahead <= slice_crossing[5:0] - reach[5:0] + 6'd1;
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
      head_fill <= (accept_first && reach == '0) ? fill_next : '0;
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
  assign head_valid = ~empty & (closed_count != '0);
  assign head_count = head_fill;
  assign head_overflow = head_fill_overflow;
  assign buffer_empty = empty;
  assign read_pointer = base;

`ifndef SYNTHESIS
  logic first_seen;
  logic more_slices;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= 1'b0;
      more_slices <= 1'b0;
    end else begin
      first_seen <= slice_valid & slice_first;
      if (slice_valid) begin
        more_slices <= ~slice_last;
      end
    end
  end

  // closing by latency lags the high offset by one cycle, which no decision sees
  // while first slices are at least two cycles apart
  always_ff @(posedge clk) begin
    if (rst_n && slice_valid) begin
      assert (!(slice_first && first_seen))
        else $error("first slices in consecutive cycles");
      assert (slice_first != more_slices)
        else $error("slice out of sequence");
    end
    if (rst_n && advance) begin
      assert (head_valid)
        else $error("read pointer advanced past an open crossing");
    end
    if (rst_n && slice_valid && slice_first) begin
      assert (offset == slice_crossing - base && behind_last == last - slice_crossing)
        else $error("crossing distances taken at the commit differ from the slice's");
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
    if (rst_n && announce) begin
      assert (!slice_valid)
        else $error("held crossing taken while a slice is at the commit");
    end
    if (rst_n) begin
      assert (!(in_flight == '0 && slice_valid))
        else $error("slice at the commit that the in-flight count does not hold");
    end
    if (rst_n && empty) begin
      assert (fill == '0 && overflow == '0)
        else $error("fill counter set while the buffer is empty");
    end
  end
`endif

endmodule

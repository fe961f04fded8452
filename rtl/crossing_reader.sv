module crossing_reader #(
  parameter int NUM_LANES = rockjumper_pkg::NUM_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        half_phase,

  input  logic        head_valid,
  input  logic [5:0]  head_count,
  input  logic        head_overflow,
  input  logic [7:0]  read_pointer,
  output logic        advance,

  output logic        read_request,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        read_data_valid,
  input  logic [31:0] read_data,

  output logic [31:0] record_word,
  output logic [2:0]  record_write_pointer,
  input  logic [2:0]  record_read_pointer,
  output logic        record_sent
);

  import rockjumper_pkg::*;

  localparam int POINTER_WIDTH = $clog2(RECORD_FIFO_DEPTH) + 1;

  logic                      sending;
  logic [4:0]                slot;
  logic [4:0]                last_slot;
  logic                      room;
  logic                      skip;
  logic                      start;
  logic                      issue;
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer_seen;
  logic [POINTER_WIDTH-1:0]  occupancy;

  // pipeline of issued records, aligned with the bank read latency
  logic [BANK_READ_LATENCY-1:0]        item_valid;
  logic [BANK_READ_LATENCY-1:0]        item_crossing;
  logic [BANK_READ_LATENCY-1:0][14:0]  item_header;

  logic [RECORD_FIFO_DEPTH-1:0][31:0]  entry;

  // Space for every record already issued. The count is kept in a register, up by an issue and down
  // by the serializer's read, so that the room decision starts from a register.
  logic pop;

  assign pop = record_read_pointer != read_pointer_seen;
  assign room = occupancy < POINTER_WIDTH'(RECORD_FIFO_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + POINTER_WIDTH'(issue) - POINTER_WIDTH'(pop);
    end
  end

  // crossing sequence
  assign skip = ~sending & head_valid & (head_count == '0);
  assign start = ~sending & head_valid & (head_count != '0) & room;
  assign read_request = sending & room;
  assign read_bank = slot[2:0];
  assign read_address = {read_pointer[5:0], slot[4:3]};
  assign advance = skip | (read_grant & (slot == last_slot));
  assign issue = start | read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      slot <= '0;
      last_slot <= '0;
    end else if (start) begin
      sending <= 1'b1;
      slot <= '0;
      last_slot <= 5'(head_count - 6'd1);
    end else if (read_grant) begin
      sending <= slot != last_slot;
      slot <= slot + 5'd1;
    end
  end

  // record pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= '0;
      item_crossing <= '0;
      item_header <= '0;
    end else begin
      item_valid <= {item_valid[BANK_READ_LATENCY-2:0], issue};
      item_crossing <= {item_crossing[BANK_READ_LATENCY-2:0], start};
      item_header <= {item_header[BANK_READ_LATENCY-2:0], {head_overflow, head_count, read_pointer}};
    end
  end

  // record fifo, read on half_clk by the serializer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
      write_pointer <= '0;
    end else if (item_valid[BANK_READ_LATENCY-1]) begin
      if (item_crossing[BANK_READ_LATENCY-1]) begin
        entry[write_pointer[POINTER_WIDTH-2:0]] <= {1'b1, item_header[BANK_READ_LATENCY-1][14], 16'd0, item_header[BANK_READ_LATENCY-1][13:0]};
      end else begin
        entry[write_pointer[POINTER_WIDTH-2:0]] <= read_data;
      end
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // The serializer samples the pointer on half_clk, which rises with a core edge. The pointer moves
  // only at edges where half_clk falls, so that the sample is the same in simulation, where half_clk
  // follows the divider's update, and in the netlist, where the tree balances it with core_clk.
  logic [POINTER_WIDTH-1:0] published_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published_pointer <= '0;
    end else if (half_phase) begin
      published_pointer <= write_pointer;
    end
  end

  assign record_word = entry[record_read_pointer[POINTER_WIDTH-2:0]];
  assign record_write_pointer = published_pointer;

  // the serializer pointer changes at most once in four core cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_seen <= '0;
      record_sent <= 1'b0;
    end else begin
      read_pointer_seen <= record_read_pointer;
      record_sent <= read_pointer_seen != record_read_pointer;
    end
  end

`ifndef SYNTHESIS
  localparam int BLOCKED_LIMIT = (NUM_LANES >= 4) ? 1 : 2;

  int blocked_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked_run <= 0;
    end else if (read_request && !read_grant) begin
      blocked_run <= blocked_run + 1;
      assert (blocked_run < BLOCKED_LIMIT)
        else $error("bank read blocked %0d cycles in a row", blocked_run + 1);
    end else begin
      blocked_run <= 0;
    end
  end

  logic [POINTER_WIDTH-1:0] occupancy_sum;

  always_comb begin
    occupancy_sum = write_pointer - read_pointer_seen;
    for (int i = 0; i < BANK_READ_LATENCY; i++) begin
      occupancy_sum = occupancy_sum + POINTER_WIDTH'(item_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (occupancy == occupancy_sum)
        else $error("record count differs from the pointers and the records in flight");
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_data_valid == (item_valid[BANK_READ_LATENCY-1] & ~item_crossing[BANK_READ_LATENCY-1]))
        else $error("bank read data out of step with the record pipeline");
    end
  end
`endif

endmodule

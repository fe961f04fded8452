module cluster_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [8:0]  commit_pointer,
  output logic [8:0]  read_pointer,
  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        fill_high,
  output logic        entry_valid,
  output logic [31:0] entry_data,
  input  logic        entry_ready
);

  localparam int SLOTS = 4;

  // write side: published pointer
  // the committed pointer jumps by a whole cluster, so the gray copy steps one
  // entry per link cycle towards it to keep every change to a single bit
  logic [8:0] visible_pointer;
  logic [8:0] visible_gray;
  logic [8:0] visible_step;

  assign visible_step = visible_pointer + 9'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      visible_pointer <= '0;
      visible_gray <= '0;
    end else if (visible_pointer != commit_pointer) begin
      visible_pointer <= visible_step;
      visible_gray <= visible_step ^ (visible_step >> 1);
    end
  end

  // read pointer into the write domain
  logic [8:0] read_gray;
  logic [8:0] read_gray_sync;
  logic [8:0] read_binary;

  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    synchronizer u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_binary[i] = ^(read_gray_sync >> i);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_binary;
    end
  end

  // write pointer into the read domain
  logic [8:0] write_gray_sync;
  logic [8:0] write_binary;
  logic [8:0] write_pointer;

  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    synchronizer u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (visible_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_binary[i] = ^(write_gray_sync >> i);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_binary;
    end
  end

  // read issue
  // an issued read lands in the slots two cycles later, so issue is limited by
  // a count of every entry in flight or held
  logic [8:0]  read_address;
  logic [8:0]  read_next;
  logic [2:0]  held;
  logic        issue;
  logic        macro_valid;
  logic        data_valid;
  logic [31:0] read_data;
  logic        pop;

  assign read_next = read_address + 9'd1;
  assign issue = (read_address != write_pointer) && (held < 3'(SLOTS));
  assign pop = entry_valid & entry_ready;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_address <= '0;
      read_gray <= '0;
      held <= '0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_address <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      held <= held + 3'(issue) - 3'(pop);
      macro_valid <= issue;
      data_valid <= macro_valid;
    end
  end

  // fill seen from the read side, which lags the write side's by the pointer synchronizers
  logic [8:0] read_fill;

  assign read_fill = write_pointer - read_address;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fill_high <= 1'b0;
    end else begin
      fill_high <= read_fill >= 9'(rockjumper_pkg::FIFO_HOLD_ENTRIES);
    end
  end

  fifo_ram u_fifo_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_rst_n    (read_rst_n),
    .read_enable   (issue),
    .read_address  (read_address[7:0]),
    .read_data     (read_data)
  );

  // show-ahead slots
  logic [31:0] slot [SLOTS];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  stored;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot[i] <= '0;
      end
      head <= '0;
      tail <= '0;
      stored <= '0;
    end else begin
      if (data_valid) begin
        slot[tail] <= read_data;
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      stored <= stored + 3'(data_valid) - 3'(pop);
    end
  end

  assign entry_valid = stored != 3'd0;
  assign entry_data = slot[head];

endmodule

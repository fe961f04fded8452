module clock_control
  import rockjumper_pkg::*;
(
  input  logic       core_clk,
  input  logic       link_clk,
  input  logic       spi_clk,
  input  logic       rst_n,
  input  logic       spi_cs_n,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic       core_reset,
  input  logic       link_reset,
  output logic [2:0] group_clk,
  output logic       link_clock,
  output logic       spi_clock,
  output logic       half_clk,
  output logic       half_phase,
  output logic       scan_enable_shift,
  output logic       control_rst_n,
  output logic       core_rst_n,
  output logic       fifo_read_rst_n,
  output logic       link_rst_n,
  output logic       link_counter_rst_n,
  output logic       spi_rst_n,
  output logic       spi_frame_rst_n,
  output logic       half_rst_n,
  output logic       core_quiet,
  output logic       link_count_enable
);

  // shift phase counter
  logic [1:0] shift_phase;

  assign scan_enable_shift = test_mode & scan_en;

  // kept off the chains and on the ungated clock, so the gates always see a known phase
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_phase <= 2'd0;
    end else if (!scan_enable_shift) begin
      shift_phase <= 2'd0;
    end else if (shift_phase == 2'd2) begin
      shift_phase <= 2'd0;
    end else begin
      shift_phase <= shift_phase + 2'd1;
    end
  end

  // group clock gates
  for (genvar group = 0; group < 3; group++) begin : g_group
    clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (shift_phase == 2'(group)),
      .test_enable (~scan_enable_shift),
      .gated_clk   (group_clk[group])
    );
  end

  // half clock divider and test muxes
  // half_phase copies the divider for the core logic, so that the divider's output drives only the
  // clock mux. It is high in the core cycle that ends with a falling edge of half_clk.
  logic half_divider;

  always_ff @(posedge group_clk[GROUP_OUTPUT_SERIALIZER] or negedge control_rst_n) begin
    if (!control_rst_n) begin
      half_divider <= 1'b0;
      half_phase <= 1'b0;
    end else begin
      half_divider <= ~half_divider;
      half_phase <= ~half_phase;
    end
  end

  clock_mux u_half_clk_mux (
    .func_clk    (half_divider),
    .test_clk    (group_clk[GROUP_OUTPUT_SERIALIZER]),
    .test_select (test_mode),
    .clk         (half_clk)
  );

  clock_mux u_link_clk_mux (
    .func_clk    (link_clk),
    .test_clk    (group_clk[GROUP_LINK_RECEIVER]),
    .test_select (test_mode),
    .clk         (link_clock)
  );

  clock_mux u_spi_clk_mux (
    .func_clk    (spi_clk),
    .test_clk    (group_clk[GROUP_CONTROL]),
    .test_select (test_mode),
    .clk         (spi_clock)
  );

  // reset bits applied after a delay
  // The kept counters must stop taking events before logic that a reset bit clears starts to
  // clear. Core-domain counters are masked by core_applied itself. The link-domain counters are
  // masked through a link_clk synchronizer of the request, which settles within three link cycles,
  // so the bits reach the reset sources eight core cycles after they are set.
  logic       reset_pending;
  logic [2:0] reset_delay;
  logic       core_applied;
  logic       fifo_applied;

  always_ff @(posedge group_clk[GROUP_CONTROL] or negedge control_rst_n) begin
    if (!control_rst_n) begin
      reset_pending <= 1'b0;
      reset_delay <= '0;
      core_applied <= 1'b0;
      fifo_applied <= 1'b0;
    end else begin
      reset_pending <= (core_reset | link_reset) & ~test_mode;
      if (!reset_pending) begin
        reset_delay <= '0;
      end else if (reset_delay != 3'd7) begin
        reset_delay <= reset_delay + 3'd1;
      end
      core_applied <= core_reset & (reset_delay >= 3'd6);
      fifo_applied <= (core_reset | link_reset) & (reset_delay >= 3'd6);
    end
  end

  assign core_quiet = core_applied;

  synchronizer u_link_count_sync (
    .clk   (link_clock),
    .rst_n (rst_n),
    .d     (~reset_pending),
    .q     (link_count_enable)
  );

  // reset sources
  // in test mode the scanned reset bits and spi_cs_n are gated off, so no
  // shifted or captured value can reset a register
  logic core_source_n;
  logic fifo_source_n;

  assign core_source_n = rst_n & ~(core_applied & ~test_mode);
  assign fifo_source_n = rst_n & ~(fifo_applied & ~test_mode);

  // reset synchronizers
  logic control_sync_n;
  logic core_sync_n;
  logic fifo_read_sync_n;
  logic link_sync_n;
  logic link_counter_sync_n;
  logic spi_sync_n;
  logic half_sync_n;

  synchronizer u_control_reset_sync (
    .clk   (group_clk[GROUP_CONTROL]),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (control_sync_n)
  );

  synchronizer u_core_reset_sync (
    .clk   (group_clk[GROUP_CLUSTER_ASSEMBLER]),
    .rst_n (core_source_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  synchronizer u_fifo_read_reset_sync (
    .clk   (group_clk[GROUP_CLUSTER_FIFO]),
    .rst_n (fifo_source_n),
    .d     (1'b1),
    .q     (fifo_read_sync_n)
  );

  // the write side follows the read side, so it releases two link cycles later
  synchronizer u_link_reset_sync (
    .clk   (link_clock),
    .rst_n (fifo_read_rst_n),
    .d     (1'b1),
    .q     (link_sync_n)
  );

  synchronizer u_link_counter_reset_sync (
    .clk   (link_clock),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (link_counter_sync_n)
  );

  synchronizer u_spi_reset_sync (
    .clk   (spi_clock),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (spi_sync_n)
  );

  synchronizer u_half_reset_sync (
    .clk   (half_clk),
    .rst_n (core_source_n),
    .d     (1'b1),
    .q     (half_sync_n)
  );

  // test mode bypass
  reset_mux u_control_reset_mux (
    .func_rst_n  (control_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (control_rst_n)
  );

  reset_mux u_core_reset_mux (
    .func_rst_n  (core_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (core_rst_n)
  );

  reset_mux u_fifo_read_reset_mux (
    .func_rst_n  (fifo_read_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (fifo_read_rst_n)
  );

  reset_mux u_link_reset_mux (
    .func_rst_n  (link_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (link_rst_n)
  );

  reset_mux u_link_counter_reset_mux (
    .func_rst_n  (link_counter_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (link_counter_rst_n)
  );

  reset_mux u_spi_reset_mux (
    .func_rst_n  (spi_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (spi_rst_n)
  );

  reset_mux u_half_reset_mux (
    .func_rst_n  (half_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (half_rst_n)
  );

  // spi frame reset, released directly by the falling edge of spi_cs_n
  logic spi_frame_sync_n;
  assign spi_frame_sync_n = rst_n & ~spi_cs_n;
  reset_mux u_spi_frame_reset_mux (
    .func_rst_n  (spi_frame_sync_n),
    .test_rst_n  (rst_n),
    .test_select (test_mode),
    .rst_n       (spi_frame_rst_n)
  );

endmodule

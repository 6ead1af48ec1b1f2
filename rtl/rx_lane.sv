module rx_lane #(
  parameter int PAUSE_LEVEL = 4,
  parameter int HOLD_CYCLES = 16
) (
  input  logic        rx_lclk,
  input  logic        rx_lrst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_ctl,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        marker_sent,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_ctl,
  output logic        beat_next,
  input  logic        beat_ready,

  output logic        lane_reset,
  output logic        pause,
  output logic [15:0] drops,
  output logic        occupancy_nonzero
);

  // resets
  logic lane_rst_in_lane;
  logic core_rst_in_lane;
  logic lane_rst_in_core;
  logic write_rst;

  reset_sync u_lane_rst_in_lane (
    .clk         (rx_lclk),
    .rst_n_async (rx_lrst_n),
    .rst         (lane_rst_in_lane)
  );

  reset_sync u_core_rst_in_lane (
    .clk         (rx_lclk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_in_lane)
  );

  reset_sync u_lane_rst_in_core (
    .clk         (core_clk),
    .rst_n_async (rx_lrst_n),
    .rst         (lane_rst_in_core)
  );

  assign write_rst = lane_rst_in_lane || core_rst_in_lane;
  assign lane_reset = core_rst || lane_rst_in_core;

  // write side
  logic        accept;
  logic        accept_request;
  logic [6:0]  write_pointer_gray;
  logic [6:0]  release_pointer_gray;
  logic [15:0] drop_count_gray;
  logic [63:0] ctl_bits;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;

  rx_lane_write u_write (
    .rx_lclk            (rx_lclk),
    .rst                (write_rst),
    .rx_data            (rx_data),
    .rx_valid           (rx_valid),
    .rx_ctl             (rx_ctl),
    .accept_request     (accept_request),
    .release_pointer_gray (release_pointer_gray),
    .accept             (accept),
    .write_pointer_gray (write_pointer_gray),
    .drop_count_gray    (drop_count_gray),
    .ctl_bits           (ctl_bits),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data)
  );

  // elastic buffer
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] read_data;

  regfile_2clk u_buffer (
    .write_clk     (rx_lclk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // read side
  rx_lane_read #(
    .PAUSE_LEVEL (PAUSE_LEVEL),
    .HOLD_CYCLES (HOLD_CYCLES)
  ) u_read (
    .core_clk           (core_clk),
    .rst                (lane_reset),
    .scan_en            (scan_en),
    .lane_enable        (lane_enable),
    .marker_sent        (marker_sent),
    .write_pointer_gray (write_pointer_gray),
    .drop_count_gray    (drop_count_gray),
    .accept             (accept),
    .ctl_bits           (ctl_bits),
    .accept_request     (accept_request),
    .release_pointer_gray (release_pointer_gray),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_ctl           (beat_ctl),
    .beat_next          (beat_next),
    .beat_ready         (beat_ready),
    .pause              (pause),
    .drops              (drops),
    .occupancy_nonzero  (occupancy_nonzero)
  );

endmodule

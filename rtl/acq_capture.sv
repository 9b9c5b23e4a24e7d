// Sample capture

module acq_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture_arm,
  input  logic         capture_buffer,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_frame,
  output logic         capture_done,
  output logic         clock_enable,
  output logic         write_enable,
  output logic         write_buffer,
  output logic [7:0]   write_address,
  output logic [255:0] write_data
);

  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_frame;
  logic         waiting;
  logic         active;
  logic         buffer;
  logic [7:0]   beat_count;
  logic         window_end;

  // Register the sample bus
  always_ff @(posedge clk) begin
    beat_data <= smp_data;
    beat_valid <= smp_valid;
    beat_frame <= smp_frame;
  end

  // Write valid beats from the frame marker on
  assign write_enable = beat_valid & (active | (waiting & beat_frame));
  assign write_buffer = buffer;
  assign write_address = beat_count;
  assign write_data = beat_data;
  assign window_end = write_enable & (beat_count == 8'd255);

  // Track the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      active <= 1'b0;
      beat_count <= 8'd0;
      capture_done <= 1'b0;
    end else begin
      capture_done <= window_end;
      if (capture_arm) begin
        waiting <= 1'b1;
        active <= 1'b0;
      end else if (write_enable) begin
        waiting <= 1'b0;
        active <= !window_end;
        beat_count <= beat_count + 8'd1;
      end
    end
  end

  // Hold the armed buffer
  always_ff @(posedge clk) begin
    if (capture_arm)
      buffer <= capture_buffer;
  end

  assign clock_enable = capture_arm | waiting | active | capture_done;

endmodule

// ============================================================================
// line_buffer.v
// Raw and guide line buffers with their bank schedule
// ============================================================================

module line_buffer (
  input              clk,
  input              reset,
  input              test_enable,
  input              beat_valid,
  input      [39:0]  beat_data,
  input              stream_valid,
  input              stream_first,
  input              stream_last,
  input              stream_phantom,
  input      [7:0]   stream_address,
  input      [3:0]   bank_phase,
  input              evict_valid,
  input      [239:0] evict_raw,
  input      [239:0] evict_guide,
  output             guide_shift,
  output             guide_phantom,
  output             guide_first,
  output             guide_last,
  output     [199:0] guide_rows,
  output             window_shift,
  output             window_phantom,
  output             window_first,
  output             window_last,
  output reg [239:0] window_raw,
  output reg [191:0] window_guide
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Stages count edges from the port register of a group. The macro edge of
  // each access is one stage after its control register, and the three macro
  // edges differ modulo 8, so no two accesses of one row meet in a bank.
  //
  //   Stage  Read A          Read B           Write W
  //   2      control
  //   3      macro edge
  //   4      capture
  //   5      rows selected
  //   9                      control
  //   10                     macro edge
  //   11                     capture
  //   12                     words selected
  //   14                                      group evicted
  //   15                                      control and data
  //   16                                      macro edge
  localparam READ_A_STAGE   = 2;
  localparam SELECT_A_STAGE = 5;
  localparam READ_B_STAGE   = 9;
  localparam SELECT_B_STAGE = 12;
  localparam WRITE_W_STAGE  = 15;
  localparam LAST_STAGE     = 14;

  // Bank phase decode, two adjacent stages of the twisted ring for each
  // phase. The phase counter shows group b in the stage 1 registers and
  // advances on every edge, so a register of stage s takes group g while
  // the counter reads phase g + s - 2.
  wire [7:0] phase_now;

  assign phase_now[0] = ~bank_phase[3] & ~bank_phase[0];
  assign phase_now[1] =  bank_phase[0] & ~bank_phase[1];
  assign phase_now[2] =  bank_phase[1] & ~bank_phase[2];
  assign phase_now[3] =  bank_phase[2] & ~bank_phase[3];
  assign phase_now[4] =  bank_phase[3] &  bank_phase[0];
  assign phase_now[5] = ~bank_phase[0] &  bank_phase[1];
  assign phase_now[6] = ~bank_phase[1] &  bank_phase[2];
  assign phase_now[7] = ~bank_phase[2] &  bank_phase[3];

  // ==========================================================================
  // Group stream
  // ==========================================================================

  reg [LAST_STAGE-1:2]   stage_valid;
  reg [SELECT_B_STAGE:2] stage_phantom;
  reg [SELECT_B_STAGE:2] stage_first;
  reg [SELECT_B_STAGE:2] stage_last;

  always @(posedge clk) begin
    if (reset) begin
      stage_valid   <= {(LAST_STAGE - 2){1'b0}};
      stage_phantom <= {(SELECT_B_STAGE - 1){1'b0}};
      stage_first   <= {(SELECT_B_STAGE - 1){1'b0}};
      stage_last    <= {(SELECT_B_STAGE - 1){1'b0}};
    end else begin
      stage_valid   <= {stage_valid[LAST_STAGE-2:2], stream_valid};
      stage_phantom <= {stage_phantom[SELECT_B_STAGE-1:2], stream_phantom};
      stage_first   <= {stage_first[SELECT_B_STAGE-1:2], stream_first};
      stage_last    <= {stage_last[SELECT_B_STAGE-1:2], stream_last};
    end
  end

  wire [LAST_STAGE-1:1] group_valid = {stage_valid, stream_valid};

  assign guide_shift    = stage_valid[SELECT_A_STAGE];
  assign guide_phantom  = stage_phantom[SELECT_A_STAGE];
  assign guide_first    = stage_first[SELECT_A_STAGE];
  assign guide_last     = stage_last[SELECT_A_STAGE];
  assign window_shift   = stage_valid[SELECT_B_STAGE];
  assign window_phantom = stage_phantom[SELECT_B_STAGE];
  assign window_first   = stage_first[SELECT_B_STAGE];
  assign window_last    = stage_last[SELECT_B_STAGE];

  // Accesses, one stage ahead of their control registers
  // The phantom group that closes each row is never read, and the window
  // register file evicts real groups alone.
  wire read_a  = stream_valid & ~stream_phantom;
  wire read_b  = stage_valid[READ_B_STAGE-1] & ~stage_phantom[READ_B_STAGE-1];
  wire write_w = evict_valid;

  // Word addresses
  reg [7:0] address_b;
  reg [7:0] address_w;

  always @(posedge clk) begin
    if (stream_first) begin
      address_b <= 8'd0;
      address_w <= 8'd0;
    end else begin
      address_b <= address_b + {7'd0, read_b & phase_now[(READ_B_STAGE + 5) % 8]};
      address_w <= address_w + {7'd0, write_w & phase_now[(WRITE_W_STAGE + 5) % 8]};
    end
  end

  wire [7:0] address_a = stream_address;

  // ==========================================================================
  // Raw row delay line
  // ==========================================================================

  // A slot without a beat holds four zero pixels
  reg  [39:0]              delay_first;
  wire [40*LAST_STAGE-1:0]  delay_tap;

  always @(posedge clk)
    delay_first <= beat_valid ? beat_data : 40'd0;

  assign delay_tap[39:0] = delay_first;

  genvar stage;
  generate
    for (stage = 2; stage <= LAST_STAGE; stage = stage + 1) begin : delay
      wire       delay_clk;
      reg [39:0] row;

      clock_gate gate (.clk(clk), .enable(group_valid[stage-1]), .test_enable(test_enable), .gated_clk(delay_clk));

      always @(posedge delay_clk)
        row <= delay_tap[40*(stage-2) +: 40];

      assign delay_tap[40*(stage-1) +: 40] = row;
    end
  endgenerate

  // ==========================================================================
  // Write data
  // ==========================================================================

  // The raw word shifts by one row: rows r-5 .. r-1 of the evicted group and
  // row r from the delay line. The guide word is rows r-5 .. r-2 of the
  // evicted group, which already holds the new guide row.
  wire         write_clk;
  reg  [239:0] write_raw;
  reg  [191:0] write_guide;

  clock_gate write_gate (.clk(clk), .enable(write_w), .test_enable(test_enable), .gated_clk(write_clk));

  always @(posedge write_clk) begin
    write_raw   <= {delay_tap[40*(LAST_STAGE-1) +: 40], evict_raw[239:40]};
    write_guide <= evict_guide[239:48];
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  wire [8*240-1:0] raw_captured;
  wire [8*192-1:0] guide_captured;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : raw_bank
      wire bank_read_a  = read_a & phase_now[(bank + READ_A_STAGE - 2) % 8];
      wire bank_read_b  = read_b & phase_now[(bank + READ_B_STAGE - 2) % 8];
      wire bank_write_w = write_w & phase_now[(bank + WRITE_W_STAGE - 2) % 8];

      // Control registers beside the macro
      reg       enable;
      reg       write;
      reg [7:0] address;
      reg       read_done;

      always @(posedge clk) begin
        if (reset) begin
          enable    <= 1'b0;
          write     <= 1'b0;
          read_done <= 1'b0;
        end else begin
          enable    <= bank_read_a | bank_read_b | bank_write_w;
          write     <= bank_write_w;
          read_done <= enable & ~write;
        end
      end

      always @(posedge clk)
        address <= ({8{bank_read_a}} & address_a) | ({8{bank_read_b}} & address_b) | ({8{bank_write_w}} & address_w);

      // Macro clock
      // The macro's clock pin draws its energy on every edge, whether or
      // not the macro is enabled, so the clock runs only in access cycles.
      wire         macro_clk;
      wire [255:0] read_data;

      clock_gate macro_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(macro_clk));

      sram_256x256 memory (
        .clk   (macro_clk),
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata ({16'd0, write_raw}),
        .rdata (read_data)
      );

      // Read capture
      wire         capture_clk;
      reg  [239:0] capture;

      clock_gate capture_gate (.clk(clk), .enable(read_done), .test_enable(test_enable), .gated_clk(capture_clk));

      always @(posedge capture_clk)
        capture <= read_data[239:0];

      assign raw_captured[240*bank +: 240] = capture;
    end

    for (bank = 0; bank < 8; bank = bank + 1) begin : guide_bank
      wire bank_read_b  = read_b & phase_now[(bank + READ_B_STAGE - 2) % 8];
      wire bank_write_w = write_w & phase_now[(bank + WRITE_W_STAGE - 2) % 8];

      // Control registers beside the macro
      reg       enable;
      reg       write;
      reg [7:0] address;
      reg       read_done;

      always @(posedge clk) begin
        if (reset) begin
          enable    <= 1'b0;
          write     <= 1'b0;
          read_done <= 1'b0;
        end else begin
          enable    <= bank_read_b | bank_write_w;
          write     <= bank_write_w;
          read_done <= enable & ~write;
        end
      end

      always @(posedge clk)
        address <= ({8{bank_read_b}} & address_b) | ({8{bank_write_w}} & address_w);

      // Macro clock
      // The macro's clock pin draws its energy on every edge, whether or
      // not the macro is enabled, so the clock runs only in access cycles.
      wire         macro_clk;
      wire [255:0] read_data;

      clock_gate macro_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(macro_clk));

      sram_256x256 memory (
        .clk   (macro_clk),
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata ({64'd0, write_guide}),
        .rdata (read_data)
      );

      // Read capture
      wire         capture_clk;
      reg  [191:0] capture;

      clock_gate capture_gate (.clk(clk), .enable(read_done), .test_enable(test_enable), .gated_clk(capture_clk));

      always @(posedge capture_clk)
        capture <= read_data[191:0];

      assign guide_captured[192*bank +: 192] = capture;
    end
  endgenerate

  // ==========================================================================
  // Read selection
  // ==========================================================================

  // One-hot bank selects, registered in the capture stage
  reg [7:0] select_a;
  reg [7:0] select_b_raw;
  reg [7:0] select_b_guide;

  wire selecting_a = stage_valid[SELECT_A_STAGE-2] & ~stage_phantom[SELECT_A_STAGE-2];
  wire selecting_b = stage_valid[SELECT_B_STAGE-2] & ~stage_phantom[SELECT_B_STAGE-2];

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : select
      always @(posedge clk) begin
        if (reset) begin
          select_a[bank]       <= 1'b0;
          select_b_raw[bank]   <= 1'b0;
          select_b_guide[bank] <= 1'b0;
        end else begin
          select_a[bank]       <= selecting_a & phase_now[(bank + SELECT_A_STAGE - 3) % 8];
          select_b_raw[bank]   <= selecting_b & phase_now[(bank + SELECT_B_STAGE - 3) % 8];
          select_b_guide[bank] <= selecting_b & phase_now[(bank + SELECT_B_STAGE - 3) % 8];
        end
      end
    end
  endgenerate

  wire selected_a = stage_valid[SELECT_A_STAGE-1] & ~stage_phantom[SELECT_A_STAGE-1];
  wire selected_b = stage_valid[SELECT_B_STAGE-1] & ~stage_phantom[SELECT_B_STAGE-1];

  // Read A rows r-4 .. r-1 with row r from the delay line
  reg [159:0] rows_a;
  reg [159:0] rows_a_selected;
  wire        rows_a_clk;

  integer bank_a;

  always @* begin
    rows_a_selected = 160'd0;
    for (bank_a = 0; bank_a < 8; bank_a = bank_a + 1)
      rows_a_selected = rows_a_selected | ({160{select_a[bank_a]}} & raw_captured[240*bank_a+80 +: 160]);
  end

  clock_gate rows_a_gate (.clk(clk), .enable(selected_a), .test_enable(test_enable), .gated_clk(rows_a_clk));

  always @(posedge rows_a_clk)
    rows_a <= rows_a_selected;

  assign guide_rows = {delay_tap[40*(SELECT_A_STAGE-1) +: 40], rows_a};

  // Read B words
  reg [239:0] raw_b_selected;
  reg [191:0] guide_b_selected;
  wire        raw_b_clk;
  wire        guide_b_clk;

  integer bank_b;

  always @* begin
    raw_b_selected   = 240'd0;
    guide_b_selected = 192'd0;
    for (bank_b = 0; bank_b < 8; bank_b = bank_b + 1) begin
      raw_b_selected   = raw_b_selected | ({240{select_b_raw[bank_b]}} & raw_captured[240*bank_b +: 240]);
      guide_b_selected = guide_b_selected | ({192{select_b_guide[bank_b]}} & guide_captured[192*bank_b +: 192]);
    end
  end

  clock_gate raw_b_gate (.clk(clk), .enable(selected_b), .test_enable(test_enable), .gated_clk(raw_b_clk));
  clock_gate guide_b_gate (.clk(clk), .enable(selected_b), .test_enable(test_enable), .gated_clk(guide_b_clk));

  always @(posedge raw_b_clk)
    window_raw <= raw_b_selected;

  always @(posedge guide_b_clk)
    window_guide <= guide_b_selected;

endmodule

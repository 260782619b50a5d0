// ===========================================================================
// taa_reproj_threshold.sv : depth thresholds of each disparity value
// ===========================================================================

module taa_reproj_threshold (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_scan_en,

  input  logic [15:0]       disp_scale,

  output logic              ready,
  output logic [17:1][16:0] threshold
);

  // (D * disp_scale) >> 16 >= k exactly when D >= T(k) = ceil(k * 2^16 /
  // disp_scale), so a depth's disparity follows from comparing it with T(1)
  // to T(17). With 2^16 = q * disp_scale + r and k r = c * disp_scale + a,
  // T(k) = k q + c + (a != 0). A T(k) above 65535 is held at 65536, which no
  // depth reaches, and so is every T(k) of a zero scale.

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    STEP
  } state_t;

  state_t      state;
  logic        computed;
  logic [15:0] scale;
  logic [4:0]  count;
  logic [16:0] quotient;
  logic [15:0] remainder;
  logic [16:0] trial;
  logic [17:0] difference;
  logic [15:0] headroom;
  logic [20:0] multiple;
  logic [15:0] accumulator;
  logic        wrap;
  logic [4:0]  carries;
  logic [20:0] sum;
  logic [16:0] value;

  // ready is registered to keep the scale compare off the issue path. The
  // scale changes only at frame start, long before a frame's first command.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= (state == IDLE) && computed && (scale == disp_scale);
    end
  end

  // ---------------------------------------------------------------------------
  // Division of 2^16 by the scale
  // ---------------------------------------------------------------------------

  // Restoring division, one quotient bit a cycle from bit 16 down. Only bit
  // 16 of the dividend is set, and the remainder stays below the scale.
  assign trial      = {remainder, count == 5'd16};
  assign difference = {1'b0, trial} - {2'd0, scale};

  // Without a borrow the difference is below the scale, so bit 16 is zero.
  logic unused_difference;
  assign unused_difference = difference[16];

  // ---------------------------------------------------------------------------
  // Thresholds
  // ---------------------------------------------------------------------------

  // Step k (count) moves multiple, accumulator and carries from k - 1 to k,
  // and T(k - 1) is formed from the registered values of k - 1. Adding r
  // wraps the accumulator when it is at least headroom = scale - r.
  assign wrap  = accumulator >= headroom;
  assign sum   = multiple + {16'd0, carries} + {20'd0, accumulator != 16'd0};
  assign value = (sum > 21'd65535) ? 17'h10000 : sum[16:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= IDLE;
      computed    <= 1'b0;
      scale       <= 16'd0;
      count       <= 5'd0;
      quotient    <= 17'd0;
      remainder   <= 16'd0;
      headroom    <= 16'd0;
      multiple    <= 21'd0;
      accumulator <= 16'd0;
      carries     <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (!computed || (scale != disp_scale)) begin
            state     <= DIVIDE;
            computed  <= 1'b0;
            scale     <= disp_scale;
            count     <= 5'd16;
            quotient  <= 17'd0;
            remainder <= 16'd0;
          end
        end
        DIVIDE: begin
          if ((scale != 16'd0) && !difference[17]) begin
            remainder       <= difference[15:0];
            quotient[count] <= 1'b1;
          end else begin
            remainder <= trial[15:0];
          end
          if (count == 5'd0) begin
            state       <= STEP;
            count       <= 5'd1;
            multiple    <= 21'd0;
            accumulator <= 16'd0;
            carries     <= 5'd0;
          end else begin
            count <= count - 5'd1;
          end
        end
        default: begin
          headroom    <= scale - remainder;
          multiple    <= multiple + {4'd0, quotient};
          carries     <= carries + {4'd0, (count != 5'd1) && wrap};
          if (count == 5'd1) begin
            accumulator <= remainder;
          end else if (wrap) begin
            accumulator <= accumulator - headroom;
          end else begin
            accumulator <= accumulator + remainder;
          end
          count <= count + 5'd1;
          if (count == 5'd18) begin
            state    <= IDLE;
            computed <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold registers
  // ---------------------------------------------------------------------------

  for (genvar k = 1; k <= 17; k++) begin : g_threshold
    logic        threshold_clk;
    logic [16:0] held;

    taa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((state == STEP) && (count == 5'(k + 1))),
      .test_enable (test_scan_en),
      .gclk        (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      held <= (scale == 16'd0) ? 17'h10000 : value;
    end

    assign threshold[k] = held;
  end

endmodule

// Serial radix-2 divider for the Kalman gain
//
// The gain is floor((N * 2^17 + S) / (2 * S)) limited to 65536, and 0 when S is 0. The dividend's upper part
// N + (S >> 17) is formed first, then 18 restoring steps bring in its last bit and the low 17 bits S[16:0]. A set
// first quotient bit means a quotient of at least 2^17, which saturates whatever the later steps give. The unit runs
// on the tracker's gated clock.
module rsp_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        divide_start,
  input  logic [31:0] divide_numerator,
  input  logic [31:0] divide_divisor,
  output logic        divide_done,
  output logic [16:0] divide_gain
);

  typedef enum logic [1:0] {
    IDLE,
    ALIGN,
    SHIFT
  } phase_t;

  phase_t      phase;
  logic [4:0]  steps;
  logic [32:0] remainder;
  logic [31:0] divisor;
  logic [17:0] quotient;
  logic        divisor_zero;

  // restoring step
  logic [33:0] minuend;
  logic [33:0] difference;
  logic [32:0] aligned;

  assign minuend = {remainder, quotient[17]};
  assign difference = minuend - {1'b0, divisor, 1'b0};
  assign aligned = remainder + {18'd0, divisor[31:17]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      steps <= '0;
      divide_done <= 1'b0;
    end else begin
      divide_done <= 1'b0;
      case (phase)
        IDLE: begin
          steps <= '0;
          if (divide_start) begin
            phase <= ALIGN;
          end
        end
        ALIGN: begin
          phase <= SHIFT;
        end
        default: begin
          steps <= steps + 5'd1;
          if (steps == 5'd17) begin
            phase <= IDLE;
            divide_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // The first step compares N + (S >> 17) with 2S and leaves the saturation flag in quotient bit 17.
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        if (divide_start) begin
          remainder <= {1'b0, divide_numerator};
          divisor <= divide_divisor;
          quotient <= {1'b0, divide_divisor[16:0]};
        end
      end
      ALIGN: begin
        remainder <= {1'b0, aligned[32:1]};
        quotient[17] <= aligned[0];
        divisor_zero <= (divisor == '0);
      end
      default: begin
        remainder <= difference[33] ? minuend[32:0] : difference[32:0];
        quotient <= {quotient[16:0], !difference[33]};
      end
    endcase
  end

  // gain, limited to 65536
  always_comb begin
    if (divisor_zero) begin
      divide_gain = '0;
    end else if (quotient[17] || (quotient[16] && quotient[15:0] != '0)) begin
      divide_gain = 17'h10000;
    end else begin
      divide_gain = quotient[16:0];
    end
  end

endmodule

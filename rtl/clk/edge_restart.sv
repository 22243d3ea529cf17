module edge_restart #(
  parameter int STEP = 4
) (
  input  logic clk,
  input  logic arst,
  input  logic start,
  output logic stop,
  output logic div_rst,
  output logic busy
);

  typedef enum logic [1:0] {IDLE, STOPPED, RESET, RELEASED} state_t;

  state_t                   state;
  logic [2:0]               start_sync;
  logic [$clog2(STEP+1)-1:0] wait_count;

  always_ff @(posedge clk or posedge arst)
    if (arst) start_sync <= '0;
    else      start_sync <= {start_sync[1:0], start};

  // the edge clock is stopped around the divider reset, so the divided clock
  // and the gearboxes restart in a known phase of the edge clock
  always_ff @(posedge clk or posedge arst)
    if (arst) begin
      state      <= IDLE;
      wait_count <= '0;
    end else if (state == IDLE) begin
      wait_count <= '0;
      if (start_sync[1] && !start_sync[2])
        state <= STOPPED;
    end else if (wait_count != STEP[$bits(wait_count)-1:0]) begin
      wait_count <= wait_count + 1'b1;
    end else begin
      wait_count <= '0;
      case (state)
        STOPPED:  state <= RESET;
        RESET:    state <= RELEASED;
        default:  state <= IDLE;
      endcase
    end

  // The stop and divider reset leave from registers, because a decode of the state would
  // glitch between states (RELEASED to IDLE passes RESET) on inputs that act at once.
  always_ff @(posedge clk or posedge arst)
    if (arst) begin
      stop    <= 1'b0;
      div_rst <= 1'b0;
    end else begin
      stop    <= state != IDLE;
      div_rst <= state == RESET;
    end

  assign busy = state != IDLE || stop;

endmodule

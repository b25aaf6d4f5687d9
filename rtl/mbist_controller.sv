// March C- controller that tests the ten buffer SRAMs one macro at a time.
module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,               // rst_core_n
  input  logic       test_enable,

  // CONTROL AND STATUS
  input  logic       start,
  input  logic       read_path_in_reset,
  output logic       running,
  output logic       done,
  output logic [9:0] pass,
  output logic [9:0] fail,

  // BUFFER BIST PORT
  output logic       bist_enable,
  output logic [3:0] bist_macro,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [9:0] bist_address,
  output logic       bist_background,
  output logic       bist_expect,
  output logic       bist_compare,
  output logic       bist_clear,
  input  logic [9:0] bist_fail
);

  localparam int MACRO_COUNT = 10;
  localparam logic [3:0] NO_MACRO = 4'd15;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    SELECT  = 3'd1,
    MARCH   = 3'd2,
    SETTLE  = 3'd3,
    RELEASE = 3'd4
  } state_t;

  logic       gclk;
  state_t     state;
  logic [3:0] macro_index;
  logic [2:0] element;
  logic       second_op;
  logic [1:0] wait_count;
  logic       start_accept;
  logic       march_active;
  logic       two_op_element;
  logic       down_element;
  logic       op_is_write;
  logic       read_value;
  logic       write_value;
  logic       element_end;

  // CLOCK GATE
  assign start_accept = start && read_path_in_reset && (state == IDLE);

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (start_accept || running || bist_clear),
    .test_enable(test_enable),
    .gated_clk  (gclk)
  );

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign march_active = (state == MARCH);
  assign two_op_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down_element = (element == 3'd3) || (element == 3'd4);
  assign op_is_write = (element == 3'd0) || second_op;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign element_end = down_element ? (bist_address == 10'd0) : (bist_address == 10'd1023);

  assign bist_men = march_active;
  assign bist_wen = march_active && op_is_write;
  assign bist_ren = march_active && !op_is_write;
  assign bist_background = op_is_write ? write_value : read_value;

  // SEQUENCE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      running <= 1'b0;
      done <= 1'b0;
      pass <= '0;
      fail <= '0;
      bist_enable <= 1'b0;
      bist_macro <= NO_MACRO;
      bist_clear <= 1'b0;
      macro_index <= '0;
      element <= '0;
      second_op <= 1'b0;
      bist_address <= '0;
      wait_count <= '0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= SELECT;
            running <= 1'b1;
            done <= 1'b0;
            pass <= '0;
            fail <= '0;
            bist_enable <= 1'b1;
            bist_macro <= 4'd0;
            bist_clear <= 1'b1;
            macro_index <= 4'd0;
            wait_count <= 2'd2;
          end
        end

        // The wrapper blocks the macro for two cycles after its BIST enable changes.
        SELECT: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            bist_address <= 10'd0;
          end
        end

        MARCH: begin
          if (two_op_element && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              bist_address <= down_element ? bist_address - 10'd1 : bist_address + 10'd1;
            end else if (element == LAST_ELEMENT) begin
              state <= SETTLE;
              wait_count <= 2'd2;
            end else begin
              element <= element + 3'd1;
              bist_address <= ((element == 3'd2) || (element == 3'd3)) ? 10'd1023 : 10'd0;
            end
          end
        end

        // The last compare reaches the sticky flag three cycles after the last read.
        SETTLE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            pass[macro_index] <= !bist_fail[macro_index];
            fail[macro_index] <= bist_fail[macro_index];
            if (macro_index == 4'(MACRO_COUNT - 1)) begin
              state <= RELEASE;
              bist_macro <= NO_MACRO;
              wait_count <= 2'd3;
            end else begin
              state <= SELECT;
              macro_index <= macro_index + 4'd1;
              bist_macro <= macro_index + 4'd1;
              wait_count <= 2'd2;
            end
          end
        end

        RELEASE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
            bist_enable <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE STROBE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_compare <= march_active && !op_is_write;
      bist_expect <= read_value;
    end
  end

endmodule

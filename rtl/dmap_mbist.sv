// March C- self-test of the eight SRAM arrays, one array of each stack at a time.
module dmap_mbist
  import dmap_pkg::*;
(
  input  logic        clk,               // ungated, for the start interlock
  input  logic        gclk,              // self-test root gate
  input  logic        rst_n,

  // START
  input  logic        start,
  input  logic [4:0]  command,           // {INJECT_TARGET, INJECT_ARRAY, INJECT} captured with the start
  input  logic        block_busy,
  input  logic        input_busy,
  input  logic        prior_ready,
  output logic        hold_ports,
  output logic        gate_request,
  output logic        decided,           // a start was taken or refused

  // STORE REQUESTS
  output logic        active,
  output logic        op_read,
  output logic        op_write,
  output logic [1:0]  op_bank,
  output logic [8:0]  op_row,
  output logic        op_low,            // write data of bits 31:0
  output logic        op_high,           // write data of bits 63:32

  // READ DATA AFTER EACH STORE'S SELECT
  input  logic [63:0] cell_data,
  input  logic [63:0] prior_data,

  // RESULT
  output logic        running,
  output logic        done,
  output logic        refused,
  output logic [7:0]  mask,
  output logic [2:0]  first_array,
  output logic [8:0]  first_row
);

  typedef struct packed {
    logic [1:0] array;
    logic       background;
    logic [2:0] element;
    logic [8:0] count;
    logic       phase;
  } march_t;

  localparam march_t MARCH_LAST = '{array: 2'd3, background: 1'b1, element: 3'd5, count: 9'h1FF, phase: 1'b0};
  localparam march_t MARCH_FIRST_READ = '{array: 2'd0, background: 1'b0, element: 3'd0, count: 9'h1FF, phase: 1'b0};

  // MARCH C-
  // M0 up w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0, M5 up r0.
  function automatic march_t march_next(march_t state);
    march_t next;
    logic   word_end;

    next = state;
    word_end = (state.element == 3'd0) | (state.element == 3'd5) | state.phase;
    if (!word_end) begin
      next.phase = 1'b1;
    end else begin
      next.phase = 1'b0;
      next.count = state.count + 9'd1;
      if (state.count == 9'h1FF) begin
        if (state.element == 3'd5) begin
          next.element = 3'd0;
          next.background = ~state.background;
          if (state.background) begin
            next.array = state.array + 2'd1;
          end
        end else begin
          next.element = state.element + 3'd1;
        end
      end
    end
    return next;
  endfunction

  function automatic logic [8:0] march_row(march_t state);
    return ((state.element == 3'd3) | (state.element == 3'd4)) ? ~state.count : state.count;
  endfunction

  function automatic logic march_read(march_t state);
    return (state.element != 3'd0) & ~state.phase;
  endfunction

  // Data of bits 31:0 and 63:32. In the checkerboard the two sub-arrays are mirrored, so the halves
  // are complementary and alternate with rows 0 and 2 of the address.
  function automatic logic [1:0] march_data(march_t state);
    logic [8:0] row;
    logic       inverted;
    logic       board;

    row = march_row(state);
    inverted = state.phase ? state.element[0] : (~state.element[0] & (state.element[1] | state.element[2]));
    board = state.background & (row[0] ^ row[2]);
    return {inverted ^ state.background ^ board, inverted ^ board};
  endfunction

  // START INTERLOCK, UNGATED
  // Ready falls in the cycle after the start, so a cell can still be taken at the next edge. The
  // check waits one more cycle and then sees it in input_busy.
  logic claim;
  logic take;
  logic finish;
  logic idle;
  logic accept;

  // A start is claimed on the edge after its arrival unless a test is then claimed or running. A test
  // that ends on the start's own edge is no longer running by then, so that start is claimed.
  assign take = start & ~claim & ~running;
  assign idle = ~block_busy & ~input_busy & ~prior_ready;
  assign accept = claim & idle;
  assign decided = claim | (start & (claim | running));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      claim <= take;
      if (accept) begin
        running <= 1'b1;
        done <= 1'b0;
      end else if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The verdict has no reset, so that a dmap reset never changes it while the register side takes it.
  always_ff @(posedge clk) begin
    if (decided) begin
      refused <= ~accept | (start & (claim | running));
    end
  end

  // FIELDS
  // The fields that came with a start are kept for its test on the edge at which it is claimed, under
  // the claim's own condition, so the start that is claimed runs with its own fields, and one that
  // meets a claimed or running test leaves that test's fields as they are.
  logic [4:0] fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields <= '0;
    end else if (take) begin
      fields <= command;
    end
  end

  assign hold_ports = start | claim | running;
  assign gate_request = start | claim | running;
  assign active = running;

  // ISSUE
  march_t issue;
  logic   issuing;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
      issuing <= 1'b0;
    end else begin
      if (accept) begin
        issuing <= 1'b1;
      end else if (issuing & (issue == MARCH_LAST)) begin
        issuing <= 1'b0;
      end
      if (issuing) begin
        issue <= march_next(issue);
      end
    end
  end

  assign op_read = issuing & march_read(issue);
  assign op_write = issuing & ~march_read(issue);
  assign op_bank = issue.array;
  assign op_row = march_row(issue);
  assign {op_high, op_low} = march_data(issue);

  // CHECK
  // A second copy of the sequence runs MBIST_LAG operations behind the first, in step with the read
  // data, so no address or pattern travels down a pipeline.
  march_t     check;
  logic [2:0] lag;
  logic       checking;

  assign checking = lag == 3'(MBIST_LAG);
  assign finish = checking & (check == MARCH_LAST);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      lag <= '0;
    end else begin
      if (finish) begin
        lag <= '0;
      end else if (running & ~checking) begin
        lag <= lag + 3'd1;
      end
      if (checking) begin
        check <= march_next(check);
      end
    end
  end

  // COMPARE
  logic       inject;
  logic [2:0] inject_array;
  logic       inject_target;
  logic       inject_here;
  logic [8:0] check_row;
  logic [1:0] expected;
  logic [1:0] flip;
  logic [63:0] cell_word;
  logic [63:0] prior_word;
  logic       cell_miss;
  logic       prior_miss;
  logic       compare;

  assign {inject_target, inject_array, inject} = fields;
  assign check_row = march_row(check);
  assign expected = march_data(check);
  assign compare = checking & march_read(check);

  assign inject_here = inject & (check.array == inject_array[1:0]) & (check.background == inject_target)
                     & (check_row == {9{inject_target}});
  assign flip = {inject_here & inject_array[2], inject_here & ~inject_array[2]};

  assign cell_word = {cell_data[63] ^ (flip[0] & inject_target), cell_data[62:1], cell_data[0] ^ (flip[0] & ~inject_target)};
  assign prior_word = {prior_data[63] ^ (flip[1] & inject_target), prior_data[62:1], prior_data[0] ^ (flip[1] & ~inject_target)};

  // Each half holds one expected value, so the compare is a reduction per half.
  function automatic logic half_miss(logic [31:0] word, logic value);
    return value ? ~&word : |word;
  endfunction

  assign cell_miss = half_miss(cell_word[31:0], expected[0]) | half_miss(cell_word[63:32], expected[1]);
  assign prior_miss = half_miss(prior_word[31:0], expected[0]) | half_miss(prior_word[63:32], expected[1]);

  // RESULT
  // The result keeps the last run's values until the first reads are near, long after the register
  // side has taken it, and changes only while a test runs. It has no reset, so that a dmap reset
  // leaves a finished test's result as the register side may be taking it.
  logic clear;

  assign clear = issuing & (issue == MARCH_FIRST_READ);

  always_ff @(posedge gclk) begin
    if (clear) begin
      mask <= '0;
      first_array <= '0;
      first_row <= '0;
    end else if (compare) begin
      mask[check.array] <= mask[check.array] | cell_miss;
      mask[4 + check.array] <= mask[4 + check.array] | prior_miss;
      if ((mask == 8'd0) & (cell_miss | prior_miss)) begin
        first_array <= {~cell_miss, check.array};
        first_row <= check_row;
      end
    end
  end

endmodule

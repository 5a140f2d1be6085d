// AHB-Lite register slave with configuration, status copies and interrupt.
module dmap_ahb_regs
  import dmap_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic [8:0]  cfg_word,
  output logic        cfg_changed,
  input  logic        cfg_current,
  input  logic [32:0] status_word,
  input  logic        status_update,
  input  logic        status_reload,
  input  logic        dmap_up,
  output logic        mbist_start,
  output logic [4:0]  mbist_command,     // fields written with the last start
  input  logic        mbist_waiting,
  input  logic        mbist_answer,
  input  logic        mbist_due,         // a crossed start's answer is not over
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic [7:0]  mbist_mask,
  input  logic [2:0]  mbist_first_array,
  input  logic [8:0]  mbist_first_row
);

  // REGISTER MAP, WORD INDEX
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CONFIG = 10'h001;
  localparam logic [9:0] INDEX_STATUS = 10'h002;
  localparam logic [9:0] INDEX_BLOCKS = 10'h003;
  localparam logic [9:0] INDEX_FRAMING = 10'h004;
  localparam logic [9:0] INDEX_IRQ_STATUS = 10'h005;
  localparam logic [9:0] INDEX_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] INDEX_MBIST_CTRL = 10'h009;
  localparam logic [9:0] INDEX_MBIST_STATUS = 10'h00A;

  localparam logic [31:0] ID_VALUE = 32'h444D_4150;  // "DMAP"
  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic        data_phase;        // a transfer to this slave is in its data phase
  logic        data_write;
  logic        data_word;
  logic [9:0]  data_index;
  logic        write_enable;
  logic        irq_status_write;
  logic        irq_enable_write;
  logic [8:0]  config_value;
  logic [1:0]  irq_status;        // [0] BLOCK_DONE, [1] FRAMING
  logic [1:0]  irq_enable;
  logic [1:0]  irq_clear;
  logic [15:0] blocks_reference;
  logic [15:0] framing_reference;
  logic        fresh_update;
  logic        block_event;
  logic        framing_event;
  logic [31:0] read_value;
  logic        mbist_write;
  logic [4:0]  mbist_fields;
  logic        mbist_irq_enable;
  logic        running_h;
  logic        running_seen;
  logic        done_h;
  logic        done_shown;
  logic        refused_shown;
  logic        own_test;          // the dmap side's test is the last start's
  logic [7:0]  mask_h;
  logic [2:0]  first_array_h;
  logic [8:0]  first_row_h;

  // ZERO WAIT STATES
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // ADDRESS PHASE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= 1'b0;
      data_index <= '0;
    end else if (hready) begin
      data_phase <= hsel && htrans[1];
      data_write <= hwrite;
      data_word <= hsize == SIZE_WORD;
      data_index <= haddr[11:2];
    end
  end

  // WRITE STROBES
  assign write_enable = data_phase && data_write && data_word;
  assign cfg_changed = write_enable && data_index == INDEX_CONFIG;
  assign irq_status_write = write_enable && data_index == INDEX_IRQ_STATUS;
  assign irq_enable_write = write_enable && data_index == INDEX_IRQ_ENABLE;
  assign irq_clear = irq_status_write ? hwdata[1:0] : 2'b00;
  assign mbist_write = write_enable && data_index == INDEX_MBIST_CTRL;
  assign mbist_start = mbist_write && hwdata[0] && hwdata[15:8] == MBIST_KEY;

  // EVENTS
  // A reload word follows hresetn and only sets the references. While the dmap
  // domain is down its counts are zero, and so are the references.
  assign fresh_update = status_update && !status_reload;
  assign block_event = fresh_update && status_word[15:0] != blocks_reference;
  assign framing_event = fresh_update && status_word[31:16] != framing_reference;

  // REGISTERS
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_value <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      blocks_reference <= '0;
      framing_reference <= '0;
    end else begin
      if (cfg_changed) begin
        config_value <= hwdata[8:0];
      end
      if (irq_enable_write) begin
        irq_enable <= hwdata[1:0];
      end
      irq_status <= (irq_status & ~irq_clear) | {framing_event, block_event};
      if (status_update) begin
        blocks_reference <= status_word[15:0];
        framing_reference <= status_word[31:16];
      end else if (!dmap_up) begin
        blocks_reference <= '0;
        framing_reference <= '0;
      end
    end
  end

  assign cfg_word = config_value;
  assign irq = |(irq_status & irq_enable) | (mbist_irq_enable & (done_shown | refused_shown));

  // SELF-TEST CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      mbist_fields <= '0;
      mbist_irq_enable <= 1'b0;
      mbist_command <= '0;
    end else begin
      if (mbist_write) begin
        mbist_fields <= hwdata[5:1];
        mbist_irq_enable <= hwdata[6];
      end
      if (mbist_start) begin
        mbist_command <= hwdata[5:1];
      end
    end
  end

  // SELF-TEST OUTCOME
  // A start hides every earlier outcome. Its own is the verdict of the answer after it has crossed, and
  // after an accepting answer the DONE of the test it began. An answer or a DONE that arrives while a
  // later start waits to cross belongs to an earlier start. The verdict and the result have no reset on
  // the dmap side and stand still from the answer or DONE on, so they are taken once, then kept here.
  // RUNNING, DONE and the answer can change on one clk_dmap edge and still be taken here on different
  // hclk edges. So DONE is taken from settled levels (DONE high, RUNNING low) and not while an answer
  // is due, and RUNNING decides nothing.
  // hresetn clears what is kept here but not the dmap side, whose test is then taken as the last start's,
  // whether it ended before, during or after hresetn.
  dmap_sync u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_running),
    .q     (running_h)
  );

  dmap_sync u_done_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (mbist_done),
    .q     (done_h)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      running_seen <= 1'b0;
      own_test <= 1'b1;
      done_shown <= 1'b0;
      refused_shown <= 1'b0;
      mask_h <= '0;
      first_array_h <= '0;
      first_row_h <= '0;
    end else begin
      running_seen <= running_h;
      if (!dmap_up || mbist_start) begin
        own_test <= 1'b0;
        done_shown <= 1'b0;
        refused_shown <= 1'b0;
        mask_h <= '0;
        first_array_h <= '0;
        first_row_h <= '0;
      end else if (!mbist_waiting) begin
        if (mbist_answer) begin
          own_test <= !mbist_refused;
          refused_shown <= mbist_refused;
          done_shown <= 1'b0;
          mask_h <= '0;
          first_array_h <= '0;
          first_row_h <= '0;
        end else if (done_h && !running_h && own_test && !done_shown && !mbist_due) begin
          done_shown <= 1'b1;
          mask_h <= mbist_mask;
          first_array_h <= mbist_first_array;
          first_row_h <= mbist_first_row;
        end
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (data_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CONFIG: read_value[8:0] = config_value;
      INDEX_STATUS: read_value[1:0] = dmap_up ? {cfg_current, status_word[32]} : 2'b00;
      INDEX_BLOCKS: read_value[15:0] = dmap_up ? status_word[15:0] : 16'h0000;
      INDEX_FRAMING: read_value[15:0] = dmap_up ? status_word[31:16] : 16'h0000;
      INDEX_IRQ_STATUS: read_value[1:0] = irq_status;
      INDEX_IRQ_ENABLE: read_value[1:0] = irq_enable;
      INDEX_MBIST_CTRL: read_value[6:1] = {mbist_irq_enable, mbist_fields};
      INDEX_MBIST_STATUS: read_value[23:0] = {first_row_h, first_array_h, mask_h, refused_shown, |mask_h,
                                              done_shown, running_seen};
      default: read_value = '0;
    endcase
  end

  assign hrdata = (data_phase && !data_write) ? read_value : '0;

endmodule

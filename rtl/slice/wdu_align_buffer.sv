// Two-line alignment buffer of the payload stream
module wdu_align_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         payload_read,
  input  logic [255:0] payload_data,
  output logic [511:0] lines
);

  // SRAM data is registered before the slot write enable
  logic [255:0] payload_q;
  logic         data_due;
  logic         fill_slot;
  logic [1:0]   slot_load;

  always_ff @(posedge clk) begin
    payload_q <= payload_data;
  end

  // Slot enables come straight from flops because each drives 256 loads
  always_ff @(posedge clk) begin
    if (rst) begin
      data_due <= 1'b0;
      fill_slot <= 1'b0;
      slot_load <= '0;
    end else begin
      data_due <= payload_read;
      slot_load <= {data_due && fill_slot, data_due && !fill_slot};
      if (data_due) begin
        fill_slot <= !fill_slot;
      end
    end
  end

  // Line slots, even lines of the stream in slot 0
  always_ff @(posedge clk) begin
    if (slot_load[0]) begin
      lines[255:0] <= payload_q;
    end
    if (slot_load[1]) begin
      lines[511:256] <= payload_q;
    end
  end

endmodule

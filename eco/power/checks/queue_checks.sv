// First-in first-out scoreboards of the stream buffer and the read response queue.
module stream_buffer_check
  import power_checks_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic [31:0] push_data,
  input logic        push_last,
  input logic        packet_available,
  input logic [31:0] packet_data,
  input logic        packet_last,
  input logic        packet_take
);

  logic        reset_n;
  logic [32:0] words[$];

  initial stream_buffers++;

  always @(posedge clk) begin
    if (!reset_n) begin
      words.delete();
    end else begin
      if (armed && packet_available) begin
        assert (words.size() != 0 && {packet_last, packet_data} == words[0])
          else $error("head %b %h, expected %s", packet_last, packet_data,
                      words.size() != 0 ? $sformatf("%b %h", words[0][32], words[0][31:0]) : "no word");
        if (packet_take) stream_words++;
      end
      if (packet_take && words.size() != 0) void'(words.pop_front());
      if (push) words.push_back({push_last, push_data});
    end
    reset_n <= rst_n;
  end

endmodule

module response_queue_check
  import power_checks_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        read_execute,
  input logic [11:0] read_address,
  input logic        slice_access,
  input logic [15:0] read_value,
  input logic        return_valid,
  input logic [15:0] return_data,
  input logic        response_available,
  input logic [11:0] response_address,
  input logic [15:0] response_value,
  input logic        response_take
);

  typedef struct {
    logic [11:0] address;
    logic [15:0] value;
    bit          from_slice;
    bit          known;       // a global value, or a slice value that has returned
  } read_t;

  logic  reset_n;
  read_t reads[$];
  bit    filled;

  initial response_queues++;

  always @(posedge clk) begin
    if (!reset_n) begin
      reads.delete();
    end else begin
      if (armed && response_available) begin
        assert (reads.size() != 0 && reads[0].known && reads[0].address == response_address
                && reads[0].value == response_value)
          else $error("head %h %h, expected %s", response_address, response_value,
                      reads.size() != 0 ? $sformatf("%h %h%s", reads[0].address, reads[0].value,
                                                    reads[0].known ? "" : " still to return") : "no read");
        if (response_take) responses++;
      end
      if (response_take && reads.size() != 0) void'(reads.pop_front());

      // Slice values return in read order, between the global reads that fill themselves
      if (return_valid) begin
        filled = 1'b0;
        foreach (reads[i]) begin
          if (!filled && reads[i].from_slice && !reads[i].known) begin
            reads[i].value = return_data;
            reads[i].known = 1'b1;
            filled = 1'b1;
          end
        end
        assert (filled || !armed) else $error("return_data %h with no slice read waiting", return_data);
      end

      if (read_execute) reads.push_back('{read_address, read_value, slice_access, !slice_access});
    end
    reset_n <= rst_n;
  end

endmodule

bind stream_buffer stream_buffer_check u_queue_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .push             (push),
  .push_data        (push_data),
  .push_last        (push_last),
  .packet_available (packet_available),
  .packet_data      (packet_data),
  .packet_last      (packet_last),
  .packet_take      (packet_take)
);

bind response_queue response_queue_check u_queue_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .read_execute       (read_execute),
  .read_address       (read_address),
  .slice_access       (slice_access),
  .read_value         (read_value),
  .return_valid       (return_valid),
  .return_data        (return_data),
  .response_available (response_available),
  .response_address   (response_address),
  .response_value     (response_value),
  .response_take      (response_take)
);

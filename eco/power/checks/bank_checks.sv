// Bank engine register checks, stated on the signals of the ungated bank.
module bank_register_check
  import power_checks_pkg::*;
(
  input logic        clk,
  input logic        fetch_valid,
  input logic        fetch_drain,
  input logic [31:0] sram_read_data,
  input logic [31:0] capture_word,
  input logic        sram_write_enable,
  input logic [8:0]  sram_write_address,
  input logic [31:0] sram_write_data,
  input logic        newest_valid,
  input logic [8:0]  newest_address,
  input logic [31:0] newest_word,
  input logic [31:0] older_word,
  input logic        modify_drain_valid,
  input logic [31:0] source_word,
  input logic        drain_valid,
  input logic [31:0] drain_data
);

  logic        capture_due = 1'b0;
  logic [31:0] capture_expected;
  logic        history_due = 1'b0;
  logic [8:0]  address_expected;
  logic [31:0] word_expected;
  logic        older_due = 1'b0;
  logic [31:0] older_expected;
  logic        drain_due = 1'b0;
  logic [31:0] drain_expected;

  initial bank_engines++;

  // LOADS DUE AT THIS EDGE
  always @(posedge clk) begin
    capture_due = armed && fetch_valid;
    capture_expected = sram_read_data;
    history_due = armed && sram_write_enable;
    address_expected = sram_write_address;
    word_expected = sram_write_data;
    older_due = armed && newest_valid;
    older_expected = newest_word;
    drain_due = armed && modify_drain_valid;
    drain_expected = source_word;
    if (capture_due && !fetch_drain && modify_drain_valid) update_with_drain++;
  end

  // CHECK HALF A CYCLE LATER
  always @(negedge clk) begin
    if (capture_due) begin
      assert (capture_word == capture_expected)
        else $error("capture_word %h after a read, expected the read data %h", capture_word, capture_expected);
      capture_loads++;
    end
    if (history_due) begin
      assert (newest_address == address_expected && newest_word == word_expected)
        else $error("newest entry %h %h after a write, expected %h %h", newest_address, newest_word,
                    address_expected, word_expected);
      history_loads++;
    end
    if (older_due) begin
      assert (older_word == older_expected)
        else $error("older_word %h, expected the newest word %h", older_word, older_expected);
      older_loads++;
    end
    if (drain_due) begin
      assert (drain_data == drain_expected)
        else $error("drain_data %h, expected the drained word %h", drain_data, drain_expected);
      drain_words++;
    end
    if (armed && !drain_valid) begin
      assert (drain_data == '0) else $error("drain_data %h with drain_valid low", drain_data);
    end
  end

endmodule

bind bank_engine bank_register_check u_register_check (
  .clk                (clk),
  .fetch_valid        (fetch_valid),
  .fetch_drain        (fetch_drain),
  .sram_read_data     (sram_read_data),
  .capture_word       (capture_word),
  .sram_write_enable  (sram_write_enable),
  .sram_write_address (sram_write_address),
  .sram_write_data    (sram_write_data),
  .newest_valid       (newest_valid),
  .newest_address     (newest_address),
  .newest_word        (newest_word),
  .older_word         (older_word),
  .modify_drain_valid (modify_drain_valid),
  .source_word        (source_word),
  .drain_valid        (drain_valid),
  .drain_data         (drain_data)
);

// Fixed-latency checks of the drain merge chain and the control and response pipelines.
module return_bus_check
  import power_checks_pkg::*;
(
  input logic                   clk,
  input logic [SLICES-1:0]      column_rst_n,
  input logic [BANKS-1:0]       drain_valid,
  input logic [BANKS-1:0][31:0] drain_data,
  input logic                   arrival_valid,
  input logic [31:0]            arrival_data
);

  logic [SLICES-1:0]       reset_n;
  logic [SLICES-1:0]       merge_valid = '0;
  logic [SLICES-1:0][31:0] merge_data;
  logic [SLICES-1:0]       next_valid;
  logic [SLICES-1:0][31:0] next_data;

  initial return_buses++;

  // UNGATED MERGE CHAIN
  always @(posedge clk) begin
    if (armed) begin
      assert (arrival_valid == merge_valid[SLICES-1])
        else $error("arrival_valid %b, expected %b", arrival_valid, merge_valid[SLICES-1]);
      if (arrival_valid) begin
        assert (arrival_data == merge_data[SLICES-1])
          else $error("arrival_data %h, expected %h", arrival_data, merge_data[SLICES-1]);
        arrivals++;
      end
    end
    for (int p = 0; p < SLICES; p++) begin
      next_valid[p] = reset_n[p] && (drain_valid[2*p] || drain_valid[2*p+1] || (p != 0 && merge_valid[p-1]));
      if (drain_valid[2*p]) next_data[p] = drain_data[2*p];
      else if (drain_valid[2*p+1]) next_data[p] = drain_data[2*p+1];
      else next_data[p] = p != 0 ? merge_data[p-1] : '0;
    end
    merge_valid = next_valid;
    merge_data = next_data;
    reset_n <= column_rst_n;
  end

endmodule

// Stage s of slice p stands in column max(p, 3 - s), which resets its valid bits
module control_pipeline_check
  import power_checks_pkg::*;
(
  input logic                   clk,
  input logic [SLICES-1:0]      column_rst_n,
  input logic                   live,
  input logic                   fire,
  input logic                   frame,
  input logic [SLICES-1:0]      slice_write,
  input logic [SLICES-1:0]      slice_read,
  input logic [5:0]             slice_address,
  input logic [15:0]            slice_data,
  input logic [SLICES-1:0]      ctl_live,
  input logic [SLICES-1:0]      ctl_fire,
  input logic [SLICES-1:0]      ctl_frame,
  input logic [SLICES-1:0]      ctl_write,
  input logic [SLICES-1:0]      ctl_read,
  input logic [SLICES-1:0][5:0] ctl_address,
  input logic [SLICES-1:0][15:0] ctl_data
);

  localparam int STAGES = 4;

  typedef struct packed {
    logic        live;
    logic        fire;
    logic        frame;
    logic        write;
    logic        read;
    logic [5:0]  address;
    logic [15:0] data;
  } control_t;

  logic [SLICES-1:0] reset_n;
  control_t          stage [SLICES][STAGES];
  control_t          pins;

  initial begin
    control_pipelines++;
    foreach (stage[p, s]) stage[p][s] = '0;
  end

  // UNGATED STAGES
  always @(posedge clk) begin
    for (int p = 0; p < SLICES; p++) begin
      pins = stage[p][STAGES-1];
      if (armed) begin
        assert ({ctl_live[p], ctl_fire[p], ctl_frame[p], ctl_write[p], ctl_read[p]}
                == {pins.live, pins.fire, pins.frame, pins.write, pins.read})
          else $error("slice %0d events and access %b, expected %b", p,
                      {ctl_live[p], ctl_fire[p], ctl_frame[p], ctl_write[p], ctl_read[p]},
                      {pins.live, pins.fire, pins.frame, pins.write, pins.read});
        if (ctl_write[p] || ctl_read[p]) begin
          assert (ctl_address[p] == pins.address && ctl_data[p] == pins.data)
            else $error("slice %0d access at %h with %h, expected %h with %h", p, ctl_address[p], ctl_data[p],
                        pins.address, pins.data);
          slice_accesses++;
        end
      end

      for (int s = STAGES - 1; s > 0; s--) stage[p][s] = stage[p][s-1];
      stage[p][0] = '{live, fire, frame, slice_write[p], slice_read[p], slice_address, slice_data};
      for (int s = 0; s < STAGES; s++) begin
        if (!reset_n[p > STAGES - 1 - s ? p : STAGES - 1 - s]) begin
          {stage[p][s].live, stage[p][s].fire, stage[p][s].frame, stage[p][s].write, stage[p][s].read} = '0;
        end
      end
    end
    reset_n <= column_rst_n;
  end

endmodule

// Stage s of slice p stands in column max(p, s), which resets its valid bit
module response_pipeline_check
  import power_checks_pkg::*;
(
  input logic                    clk,
  input logic [SLICES-1:0]       column_rst_n,
  input logic [SLICES-1:0]       rsp_valid,
  input logic [SLICES-1:0][15:0] rsp_data,
  input logic                    return_valid,
  input logic [15:0]             return_data
);

  localparam int STAGES = 4;

  logic [SLICES-1:0] reset_n;
  logic              valid [SLICES][STAGES];
  logic [15:0]       data [SLICES][STAGES];
  int                arriving;

  initial begin
    response_pipelines++;
    foreach (valid[p, s]) valid[p][s] = 1'b0;
  end

  // UNGATED STAGES
  always @(posedge clk) begin
    arriving = -1;
    for (int p = 0; p < SLICES; p++) begin
      if (valid[p][STAGES-1]) begin
        assert (arriving < 0 || !armed) else $error("responses of slices %0d and %0d meet", arriving, p);
        arriving = p;
      end
    end
    if (armed) begin
      assert (return_valid == (arriving >= 0))
        else $error("return_valid %b, expected %b", return_valid, arriving >= 0);
      if (return_valid && arriving >= 0) begin
        assert (return_data == data[arriving][STAGES-1])
          else $error("return_data %h, expected %h from slice %0d", return_data, data[arriving][STAGES-1], arriving);
        returns++;
      end
    end

    for (int p = 0; p < SLICES; p++) begin
      for (int s = STAGES - 1; s > 0; s--) begin
        valid[p][s] = valid[p][s-1] && reset_n[p > s ? p : s];
        data[p][s] = data[p][s-1];
      end
      valid[p][0] = rsp_valid[p] && reset_n[p];
      data[p][0] = rsp_data[p];
    end
    reset_n <= column_rst_n;
  end

endmodule

bind bank_return_bus return_bus_check u_pipeline_check (
  .clk           (clk),
  .column_rst_n  (column_rst_n),
  .drain_valid   (drain_valid),
  .drain_data    (drain_data),
  .arrival_valid (arrival_valid),
  .arrival_data  (arrival_data)
);

bind control_pipeline control_pipeline_check u_pipeline_check (
  .clk           (clk),
  .column_rst_n  (column_rst_n),
  .live          (live),
  .fire          (fire),
  .frame         (frame),
  .slice_write   (slice_write),
  .slice_read    (slice_read),
  .slice_address (slice_address),
  .slice_data    (slice_data),
  .ctl_live      (ctl_live),
  .ctl_fire      (ctl_fire),
  .ctl_frame     (ctl_frame),
  .ctl_write     (ctl_write),
  .ctl_read      (ctl_read),
  .ctl_address   (ctl_address),
  .ctl_data      (ctl_data)
);

bind response_pipeline response_pipeline_check u_pipeline_check (
  .clk          (clk),
  .column_rst_n (column_rst_n),
  .rsp_valid    (rsp_valid),
  .rsp_data     (rsp_data),
  .return_valid (return_valid),
  .return_data  (return_data)
);

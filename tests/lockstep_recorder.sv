// Record of every port of nembus_aoa in every clock cycle, bound into the design under the bench

module aoa_lockstep_recorder (
  input logic         clk,
  input logic         rst_n,
  input logic [127:0] sin_data,
  input logic         sin_valid,
  input logic         sin_dwell,
  input logic         sin_pkt,
  input logic [127:0] sout_data,
  input logic         sout_valid,
  input logic         sout_dwell,
  input logic         sout_pkt,
  input logic [15:0]  sum_data,
  input logic [31:0]  res_data,
  input logic         res_valid,
  input logic         res_first,
  input logic         res_ready,
  input logic         mbist_en,
  input logic [2:0]   mbist_sel,
  input logic [7:0]   mbist_addr,
  input logic         mbist_we,
  input logic         mbist_re,
  input logic [63:0]  mbist_wdata,
  input logic [63:0]  mbist_rdata,
  input logic         scan_en,
  input logic         test_mode,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  string path;
  int file;
  longint cycle;

  initial begin
    if (!$value$plusargs("lockstep_record=%s", path))
      $fatal(1, "lockstep record: no +lockstep_record=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "lockstep record: cannot write %s", path);
    $fwrite(file, "ports rst_n sin_data sin_valid sin_dwell sin_pkt sum_data res_ready mbist_en mbist_sel");
    $fwrite(file, " mbist_addr mbist_we mbist_re mbist_wdata scan_en test_mode scan_in :");
    $fwrite(file, " sout_data sout_valid sout_dwell sout_pkt res_data res_valid res_first mbist_rdata scan_out\n");
    cycle = 0;
  end

  // Every port just before each rising edge of clk, with no race against the
  // design's own updates at that edge
  clocking edge_sample @(posedge clk);
    default input #1step;
    input rst_n, sin_data, sin_valid, sin_dwell, sin_pkt, sum_data, res_ready, mbist_en, mbist_sel,
          mbist_addr, mbist_we, mbist_re, mbist_wdata, scan_en, test_mode, scan_in;
    input sout_data, sout_valid, sout_dwell, sout_pkt, res_data, res_valid, res_first, mbist_rdata,
          scan_out;
  endclocking

  always @(edge_sample) begin
    $fwrite(file, "c %0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b", cycle,
            edge_sample.rst_n, edge_sample.sin_data, edge_sample.sin_valid, edge_sample.sin_dwell,
            edge_sample.sin_pkt, edge_sample.sum_data, edge_sample.res_ready, edge_sample.mbist_en,
            edge_sample.mbist_sel, edge_sample.mbist_addr, edge_sample.mbist_we, edge_sample.mbist_re,
            edge_sample.mbist_wdata, edge_sample.scan_en, edge_sample.test_mode, edge_sample.scan_in);
    $fwrite(file, " %b %b %b %b %b %b %b %b %b\n",
            edge_sample.sout_data, edge_sample.sout_valid, edge_sample.sout_dwell, edge_sample.sout_pkt,
            edge_sample.res_data, edge_sample.res_valid, edge_sample.res_first, edge_sample.mbist_rdata,
            edge_sample.scan_out);
    cycle++;
  end

  // The replay drives each cycle's inputs once, while clk is low. An input that
  // moves while clk is high would be lost, so it is written into the record as
  // a line that the replay refuses.
  always @(rst_n, sin_data, sin_valid, sin_dwell, sin_pkt, sum_data, res_ready, mbist_en, mbist_sel,
           mbist_addr, mbist_we, mbist_re, mbist_wdata, scan_en, test_mode, scan_in) begin
    if ($time != 0 && clk !== 1'b0)
      $fwrite(file, "input change at %0t while clk is %b, before cycle %0d\n", $time, clk, cycle);
  end

  final begin
    $fwrite(file, "end %0d\n", cycle);
    $fclose(file);
  end

endmodule

bind nembus_aoa aoa_lockstep_recorder u_lockstep_recorder (.*);

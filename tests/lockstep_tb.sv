// Replay of a lockstep record on another build of nembus_aoa, compared port by port in every cycle

`timescale 1ns / 1ps

module aoa_lockstep_tb;

  // Inputs, driven from the record
  logic         clk;
  logic         rst_n;
  logic [127:0] sin_data;
  logic         sin_valid;
  logic         sin_dwell;
  logic         sin_pkt;
  logic [15:0]  sum_data;
  logic         res_ready;
  logic         mbist_en;
  logic [2:0]   mbist_sel;
  logic [7:0]   mbist_addr;
  logic         mbist_we;
  logic         mbist_re;
  logic [63:0]  mbist_wdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;

  // Outputs of the design
  logic [127:0] sout_data;
  logic         sout_valid;
  logic         sout_dwell;
  logic         sout_pkt;
  logic [31:0]  res_data;
  logic         res_valid;
  logic         res_first;
  logic [63:0]  mbist_rdata;
  logic [7:0]   scan_out;

  // Outputs of the record
  logic [127:0] expected_sout_data;
  logic         expected_sout_valid;
  logic         expected_sout_dwell;
  logic         expected_sout_pkt;
  logic [31:0]  expected_res_data;
  logic         expected_res_valid;
  logic         expected_res_first;
  logic [63:0]  expected_mbist_rdata;
  logic [7:0]   expected_scan_out;

  nembus_aoa dut (.*);

  localparam string PORTS = {"ports rst_n sin_data sin_valid sin_dwell sin_pkt sum_data res_ready mbist_en",
                             " mbist_sel mbist_addr mbist_we mbist_re mbist_wdata scan_en test_mode scan_in :",
                             " sout_data sout_valid sout_dwell sout_pkt res_data res_valid res_first",
                             " mbist_rdata scan_out\n"};

  string run_name;
  string path;
  real period_ns;
  bit scan_out_compared;
  int file;
  string line;
  longint cycle;
  longint recorded_cycle;

  task automatic fail(string message);
    $display("FAIL lockstep %s: %s", run_name, message);
    $error("lockstep replay failed");
    $finish;
  endtask

  // The start of a record line, without its newline
  function automatic string shown(string text);
    int length = text.len();
    if (length > 0 && text[length - 1] == "\n")
      length--;
    if (length > 72)
      length = 72;
    return length > 0 ? text.substr(0, length - 1) : "";
  endfunction

  task automatic differs(string port, string value, string expected);
    fail($sformatf("cycle %0d %s %s, expected %s", cycle, port, value, expected));
  endtask

  // Outputs in the order of the record, the first that differs reported
  task automatic compare();
    if (sout_data !== expected_sout_data)
      differs("sout_data", $sformatf("%h", sout_data), $sformatf("%h", expected_sout_data));
    if (sout_valid !== expected_sout_valid)
      differs("sout_valid", $sformatf("%b", sout_valid), $sformatf("%b", expected_sout_valid));
    if (sout_dwell !== expected_sout_dwell)
      differs("sout_dwell", $sformatf("%b", sout_dwell), $sformatf("%b", expected_sout_dwell));
    if (sout_pkt !== expected_sout_pkt)
      differs("sout_pkt", $sformatf("%b", sout_pkt), $sformatf("%b", expected_sout_pkt));
    if (res_data !== expected_res_data)
      differs("res_data", $sformatf("%h", res_data), $sformatf("%h", expected_res_data));
    if (res_valid !== expected_res_valid)
      differs("res_valid", $sformatf("%b", res_valid), $sformatf("%b", expected_res_valid));
    if (res_first !== expected_res_first)
      differs("res_first", $sformatf("%b", res_first), $sformatf("%b", expected_res_first));
    if (mbist_rdata !== expected_mbist_rdata)
      differs("mbist_rdata", $sformatf("%h", mbist_rdata), $sformatf("%h", expected_mbist_rdata));
    if (scan_out_compared && scan_out !== expected_scan_out)
      differs("scan_out", $sformatf("%b", scan_out), $sformatf("%b", expected_scan_out));
  endtask

  initial begin
    if (!$value$plusargs("lockstep_run=%s", run_name))
      run_name = "unnamed";
    if (!$value$plusargs("lockstep_record=%s", path))
      fail("no +lockstep_record=FILE given");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.25;

    // A netlist's scan chains are stitched in the layout, so its scan_out
    // shows the last flop of each chain while the RTL ties it low.
    scan_out_compared = !$test$plusargs("lockstep_scan_stitched");

    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot read the record %s", path));
    if ($fgets(line, file) == 0 || line != PORTS)
      fail($sformatf("%s does not start with the expected ports line", path));

    // Each cycle's inputs are driven at the falling edge, the outputs compared
    // a quarter period later, and the rising edge follows a quarter after that.
    clk = 0;
    cycle = 0;
    forever begin
      if ($fgets(line, file) == 0)
        fail($sformatf("the record ends after cycle %0d without its end line", cycle - 1));
      if ($sscanf(line, "end %d", recorded_cycle) == 1) begin
        if (recorded_cycle != cycle)
          fail($sformatf("the end line counts %0d cycles, the record holds %0d", recorded_cycle, cycle));
        $display("PASS lockstep %s: %0d cycles, every output equal%s", run_name, cycle,
                 scan_out_compared ? "" : " but scan_out");
        $fclose(file);
        $finish;
      end
      if ($sscanf(line, "c %d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b",
                  recorded_cycle, rst_n, sin_data, sin_valid, sin_dwell, sin_pkt, sum_data, res_ready,
                  mbist_en, mbist_sel, mbist_addr, mbist_we, mbist_re, mbist_wdata, scan_en, test_mode,
                  scan_in, expected_sout_data, expected_sout_valid, expected_sout_dwell, expected_sout_pkt,
                  expected_res_data, expected_res_valid, expected_res_first, expected_mbist_rdata,
                  expected_scan_out) != 26)
        fail($sformatf("unparsed record line after cycle %0d: %s", cycle - 1, shown(line)));
      if (recorded_cycle != cycle)
        fail($sformatf("record line of cycle %0d where cycle %0d was due", recorded_cycle, cycle));
      #(period_ns / 4.0);
      compare();
      #(period_ns / 4.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      cycle++;
    end
  end

endmodule

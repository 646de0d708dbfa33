// Single-port RAM model, 256 x 64

// Error log time override
// The model is read without sre_macro_hooks_pkg.sv, so its hook has a
// package of its own. Set log_stamp_path to a part of one log's instance
// path (such as "u_channel0.u_errlog."), log_stamp_value to a time, then
// log_stamp_count to a number of writes, away from a rising clock edge. Each
// of the next log_stamp_count writes of that fakeram_256x64 alone stores
// log_stamp_value in bits 63:36, the time of a log entry, and then adds one
// to log_stamp_value. The path is matched as text, so that the RTL and a
// netlist with escaped names both find it.
/* verilator lint_off DECLFILENAME */
package sre_log_hooks_pkg;

  // Off until the bench sets log_stamp_count
  /* verilator lint_off PROCASSINIT */
  int          log_stamp_count = 0;
  string       log_stamp_path = "";
  logic [27:0] log_stamp_value = '0;
  /* verilator lint_on PROCASSINIT */

  function automatic bit log_path_matches(string path, string part);
    if (part.len() == 0) return 1'b0;
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
/* verilator lint_on DECLFILENAME */

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import sre_log_hooks_pkg::log_stamp_count;
  import sre_log_hooks_pkg::log_stamp_path;
  import sre_log_hooks_pkg::log_stamp_value;
  import sre_log_hooks_pkg::log_path_matches;

  // Not initialized, so the simulator sets the power-up contents
  logic [63:0] mem [256];

  // Own instance path, for the time override
  string instance_path;

  initial instance_path = $sformatf("%m");

  // Read or write, one per edge
  // A write leaves rd_out as it was. An unknown control spoils every word.
  always @(posedge clk) begin
    bit hooked;
    if ((^ce_in === 1'bx) || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      for (int index = 0; index < 256; index++) begin
        mem[index] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      hooked = (log_stamp_count > 0) && log_path_matches(instance_path, log_stamp_path);
      mem[addr_in] <= hooked ? {log_stamp_value, wd_in[35:0]} : wd_in;
      if (hooked) begin
        /* verilator lint_off BLKSEQ */
        log_stamp_value = log_stamp_value + 28'd1;
        log_stamp_count = log_stamp_count - 1;
        /* verilator lint_on BLKSEQ */
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule

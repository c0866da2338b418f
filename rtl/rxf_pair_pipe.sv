module rxf_pair_pipe #(
  parameter int PIPE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // step configuration
  input  logic [4:0]   shift,

  // j-atom load
  input  logic         load_valid,
  input  logic [6:0]   load_address,
  input  logic [103:0] load_atom,

  // sweep issue
  input  logic         issue_valid,
  input  logic         issue_b,
  input  logic         issue_single,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [4:0]   issue_slot,
  input  logic [1:0]   issue_replica,
  input  logic [6:0]   issue_count,
  input  logic [103:0] issue_atom_a,
  input  logic [103:0] issue_atom_b,

  // i-force share
  output logic         share_valid,
  output logic         share_b,
  output logic [1:0]   share_replica,
  output logic [119:0] share_force,

  // pair energy
  output logic         energy_valid,
  output logic [1:0]   energy_replica,
  output logic [24:0]  energy_value,

  // j-force drain
  input  logic         drain_valid,
  input  logic [6:0]   drain_address,
  output logic         drain_data_valid,
  output logic [119:0] drain_force,

  // force-table write
  input  logic         table_write,
  input  logic [7:0]   table_address,
  input  logic [63:0]  table_data,

  output logic         init_done,
  output logic         busy
);

endmodule

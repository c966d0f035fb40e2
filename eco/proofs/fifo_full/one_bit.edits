@@ replace
  input  logic [15:0] wr_data,
@@ with
  input  logic [0:0] wr_data,
@@ end
@@ replace
  output logic [15:0] rd_data,
@@ with
  output logic [0:0] rd_data,
@@ end
@@ replace
  wire  [7:0][15:0] storage;
@@ with
  wire  [7:0][0:0] storage;
@@ end
@@ replace
    logic [15:0] word;
@@ with
    logic [0:0] word;
@@ end

// Checks one tile against the in-flight table and finds the taken ways of its set
module cache_conflict #(
  parameter int ACCESS_SLOTS = 6,
  parameter int MOVE_SLOTS = 8,
  parameter int CLEAR_SLOTS = 4
) (
  input  logic [15:0] tile,
  input  logic [5:0] set,
  input  logic [ACCESS_SLOTS-1:0] access_used,
  input  logic [ACCESS_SLOTS-1:0] access_read,
  input  logic [ACCESS_SLOTS-1:0][15:0] access_tile,
  input  logic [ACCESS_SLOTS-1:0][5:0] access_set,
  input  logic [ACCESS_SLOTS-1:0][1:0] access_way,
  input  logic [MOVE_SLOTS-1:0] move_used,
  input  logic [MOVE_SLOTS-1:0][15:0] move_tile,
  input  logic [MOVE_SLOTS-1:0][5:0] move_set,
  input  logic [MOVE_SLOTS-1:0][1:0] move_way,
  input  logic [CLEAR_SLOTS-1:0] clear_used,
  input  logic [CLEAR_SLOTS-1:0][5:0] clear_set,
  input  logic [CLEAR_SLOTS-1:0][1:0] clear_way,
  output logic touched,
  output logic written,
  output logic moving,
  output logic [3:0] taken
);

  always_comb begin
    touched = 1'b0;
    written = 1'b0;
    moving = 1'b0;
    taken = 4'd0;
    for (int i = 0; i < ACCESS_SLOTS; i++) begin
      if (access_used[i] && access_tile[i] == tile) begin
        touched = 1'b1;
        written = written || !access_read[i];
      end
      if (access_used[i] && access_set[i] == set) begin
        taken[access_way[i]] = 1'b1;
      end
    end
    for (int i = 0; i < MOVE_SLOTS; i++) begin
      if (move_used[i] && move_tile[i] == tile) begin
        moving = 1'b1;
      end
      if (move_used[i] && move_set[i] == set) begin
        taken[move_way[i]] = 1'b1;
      end
    end
    for (int i = 0; i < CLEAR_SLOTS; i++) begin
      if (clear_used[i] && clear_set[i] == set) begin
        taken[clear_way[i]] = 1'b1;
      end
    end
  end

endmodule

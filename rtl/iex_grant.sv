// Grant of the global buses

module iex_grant
  import iex_pkg::*;
(
  // flush acting in this cycle
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // queue heads, one per home cluster
  input  logic [CLUSTERS-1:0] head_valid,
  input  logic [CLUSTERS-1:0] head_demanded,
  input  logic [CLUSTERS-1:0] head_aged,
  input  logic [CLUSTERS-1:0] head_exempt,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] head_tag,
  input  logic [CLUSTERS-1:0][ROB_BITS-1:0] head_rob,
  input  logic [CLUSTERS-1:0][DATA_BITS-1:0] head_data,
  output logic [CLUSTERS-1:0] granted,

  // buses, bus 0 takes the first choice
  output logic [BUSES-1:0] bus_valid,
  output logic [BUSES-1:0] bus_exempt,
  output logic [BUSES-1:0][TAG_BITS-1:0] bus_tag,
  output logic [BUSES-1:0][1:0] bus_home,
  output logic [BUSES-1:0][ROB_BITS-1:0] bus_rob,
  output logic [BUSES-1:0][DATA_BITS-1:0] bus_data
);

  // Rank by demand, then age. Aged heads are the oldest and tie to the lower cluster, so the
  // identifiers are compared only between heads that are not aged.
  function automatic logic lower_first(input int low, input int high);
    if (head_demanded[low] != head_demanded[high]) begin
      return head_demanded[low];
    end
    if (head_aged[low] || head_aged[high]) begin
      return head_aged[low];
    end
    return !rob_younger(head_rob[low], head_rob[high]);
  endfunction

  logic [CLUSTERS-1:0] head_live;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] beaten_by;
  logic [BUSES-1:0][CLUSTERS-1:0] select;

  // pass over heads that the flush kills
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      head_live[k] = head_valid[k] & !(flush_valid & !head_exempt[k] & rob_younger(head_rob[k], flush_rob));
    end
  end

  // count the valid heads that beat each head
  always_comb begin
    beaten_by = '0;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int j = i + 1; j < CLUSTERS; j++) begin
        logic first;
        first = lower_first(i, j);
        beaten_by[i][j] = head_live[j] & !first;
        beaten_by[j][i] = head_live[i] & first;
      end
    end
  end

  // grant the first choice to bus 0 and the second to bus 1
  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      logic [1:0] beaten;
      beaten = '0;
      for (int j = 0; j < CLUSTERS; j++) begin
        if (beaten_by[i][j]) begin
          beaten = beaten + 2'd1;
        end
      end
      select[0][i] = head_live[i] & (beaten_by[i] == '0);
      select[1][i] = head_live[i] & (beaten == 2'd1);
    end
  end

  assign granted = select[0] | select[1];

  // drive the buses
  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      bus_valid[b] = |select[b];
      bus_exempt[b] = 1'b0;
      bus_tag[b] = '0;
      bus_home[b] = '0;
      bus_rob[b] = '0;
      bus_data[b] = '0;
      for (int k = 0; k < CLUSTERS; k++) begin
        if (select[b][k]) begin
          bus_exempt[b] = bus_exempt[b] | head_exempt[k];
          bus_tag[b] = bus_tag[b] | head_tag[k];
          bus_home[b] = bus_home[b] | 2'(k);
          bus_rob[b] = bus_rob[b] | head_rob[k];
          bus_data[b] = bus_data[b] | head_data[k];
        end
      end
    end
  end

endmodule

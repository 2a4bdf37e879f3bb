// Round-robin choice that starts the search after the last accepted grant.
module pca_axi_arbiter #(
  parameter int REQUESTERS = 4
) (
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS-1:0] last_grant,   // one-hot
  output logic [REQUESTERS-1:0] grant
);

  always_comb begin
    logic [2*REQUESTERS-1:0] doubled;
    logic [2*REQUESTERS-1:0] window;
    logic [2*REQUESTERS-1:0] winner;
    logic                    found;

    doubled = {request, request};
    window = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int j = i + 1; j <= i + REQUESTERS; j++) begin
        if (last_grant[i]) begin
          window[j] = 1'b1;
        end
      end
    end

    winner = '0;
    found = 1'b0;
    for (int j = 1; j < 2 * REQUESTERS; j++) begin
      if (!found && doubled[j] && window[j]) begin
        winner[j] = 1'b1;
        found = 1'b1;
      end
    end

    grant = winner[REQUESTERS-1:0] | winner[2*REQUESTERS-1:REQUESTERS];
  end

endmodule

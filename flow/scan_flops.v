// Scan flop replacement

(* techmap_celltype = "DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L" *)
module _lro_scan_flop (
  input  D,
  input  CLK,
  output QN
);

  parameter _TECHMAP_CELLTYPE_ = "";

  // keep the drive strength of the mapped flop
  localparam STRENGTH = _TECHMAP_CELLTYPE_ == "DFFHQNx3_ASAP7_75t_L" ? 3 :
                        _TECHMAP_CELLTYPE_ == "DFFHQNx2_ASAP7_75t_L" ? 2 : 1;

  // Scan enable and scan input are tied low here and rewired to scan_en and
  // the chains in the floorplan stage, so that placed timing sees the scan mux.
  generate
    if (STRENGTH == 3) begin : g_x3
      SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK), .QN(QN));
    end else if (STRENGTH == 2) begin : g_x2
      SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK), .QN(QN));
    end else begin : g_x1
      SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.D(D), .SE(1'b0), .SI(1'b0), .CLK(CLK), .QN(QN));
    end
  endgenerate

endmodule

include = ["signoff/pca_top.limits.toml", "signoff/pca_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pca_top/synth.v"
odb = "build/pca_top/final.odb"
gds = "build/pca_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pca_top_func.sdc"]

[[mode]]
name = "clusters_off"
sdc = ["constraints/pca_top_clusters_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pca_top_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "pca_cluster"
lef = "build/pca_cluster/abstract.lef"
gds = "build/pca_cluster/final.gds"
lib = { slow = "build/pca_cluster/abstract_slow.lib", fast = "build/pca_cluster/abstract_fast.lib", typical = "build/pca_cluster/abstract_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched after synthesis; the RTL ties their outputs low"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arlock", "m_axi_awlock",
         "m_axi_wstrb"]
reason = "every burst is an INCR burst of whole 16-byte beats from a beat boundary, with normal access and every byte written (interface of pca_top, Ports)"

[[allow]]
what = "constant_output"
names = ["m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]"]
reason = "the read engine uses four IDs and the write engine two, so the upper ID bits are zero"

[[allow]]
what = "unread_input"
names = ["m_axi_rid[2]", "m_axi_rid[3]"]
reason = "read data returns only with the four IDs that the read engine issues, whose upper bits are zero"

[[crossing]]
scheme = "synchroniser"
from = ["vdds_good"]
reason = "the regulator's power-good is asynchronous"

[[crossing]]
scheme = "synchroniser"
from = ["link_req_reg", "link_ack_reg"]
reason = "the APB link's request (pclk to clk) and acknowledge (clk to pclk) each meet a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.catch1_reg", "u_core_reset.catch2_reg", "u_core_reset_pclk.catch1_reg", "u_core_reset_pclk.catch2_reg",
      "u_link_reset.catch1_reg", "u_link_reset.catch2_reg", "u_axi.port_hold_catch_reg", "u_axi.port_hold_reg"]
reason = "the core reset is asserted at any time and released through a synchronizer on each clock, and the AXI engine has a pair of its own on clk that tells its port flops when a release has been seen"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["m_axi_arvalid_reg", "m_axi_awvalid_reg", "m_axi_wvalid_reg", "m_axi_rready_reg", "m_axi_bready_reg"]
reason = "AXI needs the handshake outputs low from the fall of ARESETn, so these port flops are cleared by rst_n itself. Their D is held low from that fall until u_axi.port_hold_reg has fallen and the core reset has ended, so the release never meets a high D. They drive only their ports and are no synchronizer stage."

[[crossing]]
scheme = "other"
from = ["u_core_reset.hold2_reg"]
to = ["u_link_reset.catch1_reg", "u_link_reset.catch2_reg"]
reason = "the core's own reset clears the APB link's reset synchronizer asynchronously, so the link stays in reset until the core has left its reset. The release is taken through that synchronizer's own flops on pclk, as for rst_n."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.catch1_reg", "u_apb_reset.catch2_reg"]
reason = "the APB reset is asserted at any time and released through a synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["link_tag[*]_reg", "link_null_reg", "link_write_reg", "link_addr[*]_reg", "link_wdata[*]_reg"]
reason = "the request's payload is held from before the request rises until it is acknowledged, and the core takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["link_ack_tag[*]_reg", "link_stale_reg", "access_error_reg", "access_rdata[*]_reg"]
reason = "the answer is held from before the acknowledge rises until the next request, and the bridge takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["u_cluster*.fetch_req_tag[4]", "u_cluster*.fetch_req_tag[5]", "u_cluster*.fetch_req_tag[6]"]
to = ["fetch_req_tag[4]_reg", "fetch_req_tag[5]_reg", "fetch_req_tag[6]_reg", "fetch_req_tag[11]_reg", "fetch_req_tag[12]_reg", "fetch_req_tag[13]_reg", "fetch_req_tag[18]_reg", "fetch_req_tag[19]_reg", "fetch_req_tag[20]_reg", "fetch_req_tag[25]_reg", "fetch_req_tag[26]_reg", "fetch_req_tag[27]_reg"]
reason = "bits 4 to 6 of each cluster's fetch tag are constant zero inside the cluster, so its view gives them no clock. The top holds the four tags as one flat vector of seven bits a cluster, so these are bits 7c+4 to 7c+6"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "pca_apb_bridge"
text = ["default: begin"]
reason = "link_state has three of its four codes in use and no input reaches the fourth"

[[coverage.exclude]]
module = "pca_point_engine"
text = ["default: begin"]
reason = "state has nine of its sixteen codes in use and no input reaches the others"

[[coverage.exclude]]
module = "pca_power_seq"
text = ["default: begin"]
reason = "state has six of its eight codes in use and no input reaches the others"

[[coverage.exclude]]
module = "pca_dispatch"
text = ["rd1_r_valid && discard_count != 5'd0"]
reason = "DRAIN ends only once dispatch_idle has seen discard_count at zero, so no list beat is left to drop after encode_abort falls"

[[coverage.exclude]]
module = "pca_coalesce"
text = ["second > first && entry_live[first]"]
reason = "open_duplicate only feeds an assertion and needs two open entries of one index, which the merge rule prevents"

include = "signoff/phonolite_mac.limits.toml"
design = "design.json"

# views of the routed partition; CI points this at the placed partition's views
[vars]
# the flow variant judged at the top and the partition's views and layout that it was built on
variant = "eco"
bank_views = "build/flow/attribute_bank/abstract"
bank_gds = "build/flow/attribute_bank/results/asap7/attribute_bank/eco/6_final.gds"

[files]
synth = "build/flow/phonolite_mac/results/asap7/phonolite_mac/base/1_2_yosys.v"
odb = "build/flow/phonolite_mac/results/asap7/phonolite_mac/$variant/6_final.odb"
gds = "build/flow/phonolite_mac/results/asap7/phonolite_mac/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/phonolite_mac/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/phonolite_mac/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/phonolite_mac/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/macro_fault_pkg.sv", "macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/macro_fault_pkg.sv", "macros/fakeram_256x128.v"]

[[macro]]
name = "attribute_bank"
lef = "$bank_views/attribute_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/attribute_bank_slow.lib", typical = "$bank_views/attribute_bank_typical.lib", fast = "$bank_views/attribute_bank_fast.lib" }

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port takes word addresses, so reg_addr bits 1:0 are ignored, and ERROR (write 1 to clear, bits 8:0) is the only writable register, so reg_wdata bits 31:9 are never read (interface, Register port)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's flops are swapped for scan flops and stitched into six chains after synthesis, the top chains' scan_out is then gated by scan_en, and the partitions' chains are stitched at their own level"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each raw reset is sampled only by its own two-flop synchronizer, and every flop behind it resets synchronously"

# register port, reg_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
modes = ["func", "bist"]
reason = "the start pin is a level on reg_clk, synchronized into clk and edge-detected there"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*u_reg_reset*"]
modes = ["func", "bist"]
reason = "the access request is a toggle, and the register domain's synchronized reset is a level, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*request_select*", "*request_clear*"]
modes = ["func", "bist"]
reason = "address decode and clear mask are held from the request toggle until the acknowledge, and clk samples them only once the synchronized toggle differs from its acknowledge"

# register port, clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from = ["*acknowledge_toggle", "*core_blocked", "*u_bist_controller*bist_done*"]
modes = ["func", "bist"]
reason = "acknowledge toggle, core reset status and the BIST done level, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*bist_fail_result"]
modes = ["func", "bist"]
reason = "the BIST result is written one clk cycle after bist_done rises and held, with no reset, until the next test ends, and the bist_fail pin register takes it only at the edge that raises the bist_done pin from the synchronized done, at least two reg_clk cycles after the rise"

[[crossing]]
scheme = "qualified"
from = ["*answer_data*"]
modes = ["func", "bist"]
reason = "the read answer and the acknowledge toggle are loaded at the same clk edge, and the answer is held until the next access; reg_rdata takes it only at the reg_clk edge after the synchronized acknowledge has changed, two or more reg_clk cycles after launch"

[[mutants.keep]]
module = "clock_gate"
reason = "the kit's clock gate cell is a latch and an AND on the clock; simulated flat without it, the gated registers sample their inputs after the ungated registers have already changed"

include = "signoff/hondo_pd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/hondo_pd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hondo_pd/base/6_final.odb"
gds = "build/flow/results/asap7/hondo_pd/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hondo_pd_func.sdc"]
vars = { core_period = "1149" }

[[mode]]
name = "shift"
sdc = ["constraints/hondo_pd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own clock domain by two plain flops, assertion included"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift every flop loads its scan input, so the reset pins reach no flop"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.port_req*"]
reason = "register-port request, registered in clk_reg, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["bridge.complete*"]
reason = "completion of the core access, back into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["bridge.port_write*", "bridge.port_addr*", "bridge.port_wdata*"]
reason = "held by the four-phase handshake while the request is high, and copied in clk_core only when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["regs.read_value*"]
reason = "held in clk_core until the completion has crossed into clk_reg, which enables the port register"

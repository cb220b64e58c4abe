include = "signoff/hondo_pd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/hondo_pd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hondo_pd/eco8/6_final.odb"
gds = "build/flow/results/asap7/hondo_pd/eco8/6_final.gds"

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
scheme = "synchroniser"
from = ["bridge.send_req"]
reason = "register-port request, registered in clk_reg (send_req, loaded from reg_req beside port_req), into clk_core"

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

[[allow]]
what = "unread_input"
names = ["prim_in_data[1]", "prim_in_data[2]", "prim_in_data[3]", "prim_in_data[4]", "prim_in_data[5]",
  "prim_in_data[6]", "prim_in_data[7]", "prim_in_data[8]", "prim_in_data[9]", "prim_in_data[10]",
  "prim_in_data[11]", "prim_in_data[12]", "prim_in_data[13]", "prim_in_data[14]", "prim_in_data[15]",
  "prim_in_data[240]", "prim_in_data[241]", "prim_in_data[242]", "prim_in_data[243]", "prim_in_data[244]",
  "prim_in_data[245]", "prim_in_data[246]", "prim_in_data[247]", "prim_in_data[248]", "prim_in_data[249]",
  "prim_in_data[250]", "prim_in_data[251]", "prim_in_data[252]", "prim_in_data[253]", "prim_in_data[254]",
  "prim_in_data[255]",
  "prim_in_data[257]", "prim_in_data[258]", "prim_in_data[259]", "prim_in_data[260]", "prim_in_data[261]",
  "prim_in_data[262]", "prim_in_data[263]", "prim_in_data[264]", "prim_in_data[265]", "prim_in_data[266]",
  "prim_in_data[267]", "prim_in_data[268]", "prim_in_data[269]", "prim_in_data[270]", "prim_in_data[271]",
  "prim_in_data[496]", "prim_in_data[497]", "prim_in_data[498]", "prim_in_data[499]", "prim_in_data[500]",
  "prim_in_data[501]", "prim_in_data[502]", "prim_in_data[503]", "prim_in_data[504]", "prim_in_data[505]",
  "prim_in_data[506]", "prim_in_data[507]", "prim_in_data[508]", "prim_in_data[509]", "prim_in_data[510]",
  "prim_in_data[511]"]
reason = "bits 15:1 and 255:240 of each primitive slot are reserved and ignored (interface, Primitive input)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register stores these bits, and bits that are not listed are ignored on a write (interface, Registers)"

# Crocodile-DMX sign-off settings shared by every revision

# Macro simulation models, and the run-time copies of the typical Liberty without internal power, for every corner
[[macro]]
name = "fakeregfile_128x64"
model = ["models/macros/fakeregfile_128x64.v"]
lib = { slow = "build/crocodile_dmx/views/fakeregfile_128x64.lib", typical = "build/crocodile_dmx/views/fakeregfile_128x64.lib", fast = "build/crocodile_dmx/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.v"]
lib = { slow = "build/crocodile_dmx/views/fakeregfile_64x64.lib", typical = "build/crocodile_dmx/views/fakeregfile_64x64.lib", fast = "build/crocodile_dmx/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/macros/fakeram_256x64.v"]
lib = { slow = "build/crocodile_dmx/views/fakeram_256x64.lib", typical = "build/crocodile_dmx/views/fakeram_256x64.lib", fast = "build/crocodile_dmx/views/fakeram_256x64.lib" }

# Scan ports: half the period of the chain's clock outside the block
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Resets: asynchronous at the pins, released through reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin reaches only the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode routes both reset pins past their synchronizers, so that the scan tester drives the resets"

# APB bridge to core: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.bridge_request*"]
reason = "request level of the four-phase handshake, synchronized by u_config_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bridge_write*", "u_apb_bridge.bridge_address*"]
reason = "direction, address and write data are held while the request is high and taken after the synchronized request"

# Core to APB bridge: four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.core_acknowledge*", "u_config_regs.core_ready*"]
reason = "acknowledge and core_ready levels, synchronized by u_apb_bridge.u_acknowledge_sync and u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.core_read_data*", "u_config_regs.core_error*"]
reason = "read data and error are held while the acknowledge is high and taken after the synchronized acknowledge"

# Scan chains are stitched after placement, so the RTL has neither
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops to their scan twins after the floorplan and stitches the chains by location after global placement"

# APB inputs that the function does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the two byte-address bits are ignored; the bridge opens an access on PSEL in the setup phase and answers no earlier than the access phase, so PENABLE adds nothing"

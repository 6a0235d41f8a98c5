# Erinite-MRC sign-off settings shared by the configurations

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the kit's model of this RAM has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the RTL only declares the ports"

# pixel header bits that no beat uses
[[allow]]
what = "unread_input"
names = ["pix_header[8]", "pix_header[9]", "pix_header[10]", "pix_header[11]", "pix_header[12]", "pix_header[13]"]
reason = "header bits 13:8 carry nothing in a pixel or a configuration beat and are ignored, as the interface's Pixel bus section states"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_write.write_pointer_gray"]
reason = "Gray-coded FIFO write pointer, one bit changes per beat"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_write.storage"]
to = ["u_ingress_read.beat_data", "u_ingress_read.header_bits"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_in_n"]
to = ["u_clock_core_controller.*", "u_clock_in_controller.*"]
reason = "the controller flops are cleared by their own domain's pin; in func mode every one of them holds its reset value as next state, and in shift and capture both pins stay high, so the release is never sampled into a change"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_in_n"]
to = ["u_reset_core_sync.*", "u_reset_core_at_in.*", "u_reset_in_sync.*", "u_reset_in_at_core.*"]
reason = "each reset pin is synchronized into both domains by a two-flop reset synchronizer, whose flops it clears; beyond them a reset reaches only flops that it holds at a fixed value, as make check-reset-reach shows"

[[crossing]]
scheme = "synchroniser"
from = ["test_capture_sel"]
to = ["u_clock_core_controller.u_test_synchronizer.*", "u_clock_in_controller.u_test_synchronizer.*"]
reason = "capture select, static in func and set by the test controller in capture, synchronized into each controller's fast clock"

include = "signoff/delavan.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/delavan_b"
start = "build/delavan/6_final.odb"
synth = "build/delavan/1_synth.v"

# stepping B has no change of RTL, so its netlist is compared with stepping A's synthesis
[files]
synth = "$synth"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# the raised hold uncertainty and the tighter transition limit are set in these SDC files
[[mode]]
name = "func"
sdc = ["eco/stepping_b/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/stepping_b/shift.sdc"]

[frozen]
start = "$start"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "stepping B is an ECO on stepping A's routed database, which may add, resize and move cells only"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[retimed]]
registers = ["input_unit.lane.locator", "input_unit.lane.locator_cube", "input_unit.lane.odd_candidate", "input_unit.lane.first_remainder"]
reason = "the arrival decoder's row lane has its erasure inputs tied to zero, so synthesis replaces its erasure locators with constants and merges the slot candidate and remainder registers that then always hold equal values"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_out_n"]
modes = ["func"]
reason = "outside reset pins, released through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["output_unit.core_request", "output_unit.out_acknowledge"]
reason = "request and acknowledge levels of the output link, each taken through sync_2ff in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["output_unit.write_gray", "output_unit.read_gray"]
reason = "FIFO pointers in Gray code, each through sync_2ff in the reading domain"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset.stage[1]", "out_reset.stage[1]"]
reason = "each domain's released reset, read by the other domain as a level through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["output_unit.fifo_memory"]
to = ["output_unit.out_data", "output_unit.out_first", "output_unit.out_last"]
reason = "FIFO words are read only at slots that the synchronised write pointer shows to be written and stable"

[power]
# the chip's TopMetal2 straps alternate VDD and VSS every 50 um, so each net is fed every 100 um along each TopMetal1 strap
sources.VDD = [
  ["TopMetal1", 42.56, 50.0], ["TopMetal1", 42.56, 150.0], ["TopMetal1", 42.56, 250.0], ["TopMetal1", 42.56, 350.0], ["TopMetal1", 42.56, 450.0], ["TopMetal1", 42.56, 550.0], ["TopMetal1", 42.56, 650.0], ["TopMetal1", 42.56, 750.0], ["TopMetal1", 42.56, 850.0], ["TopMetal1", 42.56, 950.0], ["TopMetal1", 42.56, 1050.0], ["TopMetal1", 42.56, 1150.0], ["TopMetal1", 42.56, 1250.0],
  ["TopMetal1", 102.56, 50.0], ["TopMetal1", 102.56, 150.0], ["TopMetal1", 102.56, 250.0], ["TopMetal1", 102.56, 350.0], ["TopMetal1", 102.56, 450.0], ["TopMetal1", 102.56, 550.0], ["TopMetal1", 102.56, 650.0], ["TopMetal1", 102.56, 750.0], ["TopMetal1", 102.56, 850.0], ["TopMetal1", 102.56, 950.0], ["TopMetal1", 102.56, 1050.0], ["TopMetal1", 102.56, 1150.0], ["TopMetal1", 102.56, 1250.0],
  ["TopMetal1", 162.56, 50.0], ["TopMetal1", 162.56, 150.0], ["TopMetal1", 162.56, 250.0], ["TopMetal1", 162.56, 350.0], ["TopMetal1", 162.56, 450.0], ["TopMetal1", 162.56, 550.0], ["TopMetal1", 162.56, 650.0], ["TopMetal1", 162.56, 750.0], ["TopMetal1", 162.56, 850.0], ["TopMetal1", 162.56, 950.0], ["TopMetal1", 162.56, 1050.0], ["TopMetal1", 162.56, 1150.0], ["TopMetal1", 162.56, 1250.0],
  ["TopMetal1", 222.56, 50.0], ["TopMetal1", 222.56, 150.0], ["TopMetal1", 222.56, 250.0], ["TopMetal1", 222.56, 350.0], ["TopMetal1", 222.56, 450.0], ["TopMetal1", 222.56, 550.0], ["TopMetal1", 222.56, 650.0], ["TopMetal1", 222.56, 750.0], ["TopMetal1", 222.56, 850.0], ["TopMetal1", 222.56, 950.0], ["TopMetal1", 222.56, 1050.0], ["TopMetal1", 222.56, 1150.0], ["TopMetal1", 222.56, 1250.0],
  ["TopMetal1", 282.56, 50.0], ["TopMetal1", 282.56, 150.0], ["TopMetal1", 282.56, 250.0], ["TopMetal1", 282.56, 350.0], ["TopMetal1", 282.56, 450.0], ["TopMetal1", 282.56, 550.0], ["TopMetal1", 282.56, 650.0], ["TopMetal1", 282.56, 750.0], ["TopMetal1", 282.56, 850.0], ["TopMetal1", 282.56, 950.0], ["TopMetal1", 282.56, 1050.0], ["TopMetal1", 282.56, 1150.0], ["TopMetal1", 282.56, 1250.0],
  ["TopMetal1", 342.56, 50.0], ["TopMetal1", 342.56, 150.0], ["TopMetal1", 342.56, 250.0], ["TopMetal1", 342.56, 350.0], ["TopMetal1", 342.56, 450.0], ["TopMetal1", 342.56, 550.0], ["TopMetal1", 342.56, 650.0], ["TopMetal1", 342.56, 750.0], ["TopMetal1", 342.56, 850.0], ["TopMetal1", 342.56, 950.0], ["TopMetal1", 342.56, 1050.0], ["TopMetal1", 342.56, 1150.0], ["TopMetal1", 342.56, 1250.0],
  ["TopMetal1", 402.56, 50.0], ["TopMetal1", 402.56, 150.0], ["TopMetal1", 402.56, 250.0], ["TopMetal1", 402.56, 350.0], ["TopMetal1", 402.56, 450.0], ["TopMetal1", 402.56, 550.0], ["TopMetal1", 402.56, 650.0], ["TopMetal1", 402.56, 750.0], ["TopMetal1", 402.56, 850.0], ["TopMetal1", 402.56, 950.0], ["TopMetal1", 402.56, 1050.0], ["TopMetal1", 402.56, 1150.0], ["TopMetal1", 402.56, 1250.0],
  ["TopMetal1", 462.56, 50.0], ["TopMetal1", 462.56, 150.0], ["TopMetal1", 462.56, 250.0], ["TopMetal1", 462.56, 350.0], ["TopMetal1", 462.56, 450.0], ["TopMetal1", 462.56, 550.0], ["TopMetal1", 462.56, 650.0], ["TopMetal1", 462.56, 750.0], ["TopMetal1", 462.56, 850.0], ["TopMetal1", 462.56, 950.0], ["TopMetal1", 462.56, 1050.0], ["TopMetal1", 462.56, 1150.0], ["TopMetal1", 462.56, 1250.0],
  ["TopMetal1", 522.56, 50.0], ["TopMetal1", 522.56, 150.0], ["TopMetal1", 522.56, 250.0], ["TopMetal1", 522.56, 350.0], ["TopMetal1", 522.56, 450.0], ["TopMetal1", 522.56, 550.0], ["TopMetal1", 522.56, 650.0], ["TopMetal1", 522.56, 750.0], ["TopMetal1", 522.56, 850.0], ["TopMetal1", 522.56, 950.0], ["TopMetal1", 522.56, 1050.0], ["TopMetal1", 522.56, 1150.0], ["TopMetal1", 522.56, 1250.0],
  ["TopMetal1", 582.56, 50.0], ["TopMetal1", 582.56, 150.0], ["TopMetal1", 582.56, 250.0], ["TopMetal1", 582.56, 350.0], ["TopMetal1", 582.56, 450.0], ["TopMetal1", 582.56, 550.0], ["TopMetal1", 582.56, 650.0], ["TopMetal1", 582.56, 750.0], ["TopMetal1", 582.56, 850.0], ["TopMetal1", 582.56, 950.0], ["TopMetal1", 582.56, 1050.0], ["TopMetal1", 582.56, 1150.0], ["TopMetal1", 582.56, 1250.0],
  ["TopMetal1", 642.56, 50.0], ["TopMetal1", 642.56, 150.0], ["TopMetal1", 642.56, 250.0], ["TopMetal1", 642.56, 350.0], ["TopMetal1", 642.56, 450.0], ["TopMetal1", 642.56, 550.0], ["TopMetal1", 642.56, 650.0], ["TopMetal1", 642.56, 750.0], ["TopMetal1", 642.56, 850.0], ["TopMetal1", 642.56, 950.0], ["TopMetal1", 642.56, 1050.0], ["TopMetal1", 642.56, 1150.0], ["TopMetal1", 642.56, 1250.0],
  ["TopMetal1", 702.56, 50.0], ["TopMetal1", 702.56, 150.0], ["TopMetal1", 702.56, 250.0], ["TopMetal1", 702.56, 350.0], ["TopMetal1", 702.56, 450.0], ["TopMetal1", 702.56, 550.0], ["TopMetal1", 702.56, 650.0], ["TopMetal1", 702.56, 750.0], ["TopMetal1", 702.56, 850.0], ["TopMetal1", 702.56, 950.0], ["TopMetal1", 702.56, 1050.0], ["TopMetal1", 702.56, 1150.0], ["TopMetal1", 702.56, 1250.0],
  ["TopMetal1", 762.56, 50.0], ["TopMetal1", 762.56, 150.0], ["TopMetal1", 762.56, 250.0], ["TopMetal1", 762.56, 350.0], ["TopMetal1", 762.56, 450.0], ["TopMetal1", 762.56, 550.0], ["TopMetal1", 762.56, 650.0], ["TopMetal1", 762.56, 750.0], ["TopMetal1", 762.56, 850.0], ["TopMetal1", 762.56, 950.0], ["TopMetal1", 762.56, 1050.0], ["TopMetal1", 762.56, 1150.0], ["TopMetal1", 762.56, 1250.0],
  ["TopMetal1", 822.56, 50.0], ["TopMetal1", 822.56, 150.0], ["TopMetal1", 822.56, 250.0], ["TopMetal1", 822.56, 350.0], ["TopMetal1", 822.56, 450.0], ["TopMetal1", 822.56, 550.0], ["TopMetal1", 822.56, 650.0], ["TopMetal1", 822.56, 750.0], ["TopMetal1", 822.56, 850.0], ["TopMetal1", 822.56, 950.0], ["TopMetal1", 822.56, 1050.0], ["TopMetal1", 822.56, 1150.0], ["TopMetal1", 822.56, 1250.0],
  ["TopMetal1", 882.56, 50.0], ["TopMetal1", 882.56, 150.0], ["TopMetal1", 882.56, 250.0], ["TopMetal1", 882.56, 350.0], ["TopMetal1", 882.56, 450.0], ["TopMetal1", 882.56, 550.0], ["TopMetal1", 882.56, 650.0], ["TopMetal1", 882.56, 750.0], ["TopMetal1", 882.56, 850.0], ["TopMetal1", 882.56, 950.0], ["TopMetal1", 882.56, 1050.0], ["TopMetal1", 882.56, 1150.0], ["TopMetal1", 882.56, 1250.0],
  ["TopMetal1", 942.56, 50.0], ["TopMetal1", 942.56, 150.0], ["TopMetal1", 942.56, 250.0], ["TopMetal1", 942.56, 350.0], ["TopMetal1", 942.56, 450.0], ["TopMetal1", 942.56, 550.0], ["TopMetal1", 942.56, 650.0], ["TopMetal1", 942.56, 750.0], ["TopMetal1", 942.56, 850.0], ["TopMetal1", 942.56, 950.0], ["TopMetal1", 942.56, 1050.0], ["TopMetal1", 942.56, 1150.0], ["TopMetal1", 942.56, 1250.0],
  ["TopMetal1", 1002.56, 50.0], ["TopMetal1", 1002.56, 150.0], ["TopMetal1", 1002.56, 250.0], ["TopMetal1", 1002.56, 350.0], ["TopMetal1", 1002.56, 450.0], ["TopMetal1", 1002.56, 550.0], ["TopMetal1", 1002.56, 650.0], ["TopMetal1", 1002.56, 750.0], ["TopMetal1", 1002.56, 850.0], ["TopMetal1", 1002.56, 950.0], ["TopMetal1", 1002.56, 1050.0], ["TopMetal1", 1002.56, 1150.0], ["TopMetal1", 1002.56, 1250.0],
  ["TopMetal1", 1062.56, 50.0], ["TopMetal1", 1062.56, 150.0], ["TopMetal1", 1062.56, 250.0], ["TopMetal1", 1062.56, 350.0], ["TopMetal1", 1062.56, 450.0], ["TopMetal1", 1062.56, 550.0], ["TopMetal1", 1062.56, 650.0], ["TopMetal1", 1062.56, 750.0], ["TopMetal1", 1062.56, 850.0], ["TopMetal1", 1062.56, 950.0], ["TopMetal1", 1062.56, 1050.0], ["TopMetal1", 1062.56, 1150.0], ["TopMetal1", 1062.56, 1250.0],
  ["TopMetal1", 1122.56, 50.0], ["TopMetal1", 1122.56, 150.0], ["TopMetal1", 1122.56, 250.0], ["TopMetal1", 1122.56, 350.0], ["TopMetal1", 1122.56, 450.0], ["TopMetal1", 1122.56, 550.0], ["TopMetal1", 1122.56, 650.0], ["TopMetal1", 1122.56, 750.0], ["TopMetal1", 1122.56, 850.0], ["TopMetal1", 1122.56, 950.0], ["TopMetal1", 1122.56, 1050.0], ["TopMetal1", 1122.56, 1150.0], ["TopMetal1", 1122.56, 1250.0],
  ["TopMetal1", 1182.56, 50.0], ["TopMetal1", 1182.56, 150.0], ["TopMetal1", 1182.56, 250.0], ["TopMetal1", 1182.56, 350.0], ["TopMetal1", 1182.56, 450.0], ["TopMetal1", 1182.56, 550.0], ["TopMetal1", 1182.56, 650.0], ["TopMetal1", 1182.56, 750.0], ["TopMetal1", 1182.56, 850.0], ["TopMetal1", 1182.56, 950.0], ["TopMetal1", 1182.56, 1050.0], ["TopMetal1", 1182.56, 1150.0], ["TopMetal1", 1182.56, 1250.0],
  ["TopMetal1", 1242.56, 50.0], ["TopMetal1", 1242.56, 150.0], ["TopMetal1", 1242.56, 250.0], ["TopMetal1", 1242.56, 350.0], ["TopMetal1", 1242.56, 450.0], ["TopMetal1", 1242.56, 550.0], ["TopMetal1", 1242.56, 650.0], ["TopMetal1", 1242.56, 750.0], ["TopMetal1", 1242.56, 850.0], ["TopMetal1", 1242.56, 950.0], ["TopMetal1", 1242.56, 1050.0], ["TopMetal1", 1242.56, 1150.0], ["TopMetal1", 1242.56, 1250.0],
  ["TopMetal1", 1302.56, 50.0], ["TopMetal1", 1302.56, 150.0], ["TopMetal1", 1302.56, 250.0], ["TopMetal1", 1302.56, 350.0], ["TopMetal1", 1302.56, 450.0], ["TopMetal1", 1302.56, 550.0], ["TopMetal1", 1302.56, 650.0], ["TopMetal1", 1302.56, 750.0], ["TopMetal1", 1302.56, 850.0], ["TopMetal1", 1302.56, 950.0], ["TopMetal1", 1302.56, 1050.0], ["TopMetal1", 1302.56, 1150.0], ["TopMetal1", 1302.56, 1250.0],
  ["TopMetal1", 1362.56, 50.0], ["TopMetal1", 1362.56, 150.0], ["TopMetal1", 1362.56, 250.0], ["TopMetal1", 1362.56, 350.0], ["TopMetal1", 1362.56, 450.0], ["TopMetal1", 1362.56, 550.0], ["TopMetal1", 1362.56, 650.0], ["TopMetal1", 1362.56, 750.0], ["TopMetal1", 1362.56, 850.0], ["TopMetal1", 1362.56, 950.0], ["TopMetal1", 1362.56, 1050.0], ["TopMetal1", 1362.56, 1150.0], ["TopMetal1", 1362.56, 1250.0],
  ["TopMetal1", 1422.56, 50.0], ["TopMetal1", 1422.56, 150.0], ["TopMetal1", 1422.56, 250.0], ["TopMetal1", 1422.56, 350.0], ["TopMetal1", 1422.56, 450.0], ["TopMetal1", 1422.56, 550.0], ["TopMetal1", 1422.56, 650.0], ["TopMetal1", 1422.56, 750.0], ["TopMetal1", 1422.56, 850.0], ["TopMetal1", 1422.56, 950.0], ["TopMetal1", 1422.56, 1050.0], ["TopMetal1", 1422.56, 1150.0], ["TopMetal1", 1422.56, 1250.0],
  ["TopMetal1", 1482.56, 50.0], ["TopMetal1", 1482.56, 150.0], ["TopMetal1", 1482.56, 250.0], ["TopMetal1", 1482.56, 350.0], ["TopMetal1", 1482.56, 450.0], ["TopMetal1", 1482.56, 550.0], ["TopMetal1", 1482.56, 650.0], ["TopMetal1", 1482.56, 750.0], ["TopMetal1", 1482.56, 850.0], ["TopMetal1", 1482.56, 950.0], ["TopMetal1", 1482.56, 1050.0], ["TopMetal1", 1482.56, 1150.0], ["TopMetal1", 1482.56, 1250.0],
  ["TopMetal1", 1542.56, 50.0], ["TopMetal1", 1542.56, 150.0], ["TopMetal1", 1542.56, 250.0], ["TopMetal1", 1542.56, 350.0], ["TopMetal1", 1542.56, 450.0], ["TopMetal1", 1542.56, 550.0], ["TopMetal1", 1542.56, 650.0], ["TopMetal1", 1542.56, 750.0], ["TopMetal1", 1542.56, 850.0], ["TopMetal1", 1542.56, 950.0], ["TopMetal1", 1542.56, 1050.0], ["TopMetal1", 1542.56, 1150.0], ["TopMetal1", 1542.56, 1250.0],
  ["TopMetal1", 1602.56, 50.0], ["TopMetal1", 1602.56, 150.0], ["TopMetal1", 1602.56, 250.0], ["TopMetal1", 1602.56, 350.0], ["TopMetal1", 1602.56, 450.0], ["TopMetal1", 1602.56, 550.0], ["TopMetal1", 1602.56, 650.0], ["TopMetal1", 1602.56, 750.0], ["TopMetal1", 1602.56, 850.0], ["TopMetal1", 1602.56, 950.0], ["TopMetal1", 1602.56, 1050.0], ["TopMetal1", 1602.56, 1150.0], ["TopMetal1", 1602.56, 1250.0],
  ["TopMetal1", 1662.56, 50.0], ["TopMetal1", 1662.56, 150.0], ["TopMetal1", 1662.56, 250.0], ["TopMetal1", 1662.56, 350.0], ["TopMetal1", 1662.56, 450.0], ["TopMetal1", 1662.56, 550.0], ["TopMetal1", 1662.56, 650.0], ["TopMetal1", 1662.56, 750.0], ["TopMetal1", 1662.56, 850.0], ["TopMetal1", 1662.56, 950.0], ["TopMetal1", 1662.56, 1050.0], ["TopMetal1", 1662.56, 1150.0], ["TopMetal1", 1662.56, 1250.0],
  ["TopMetal1", 1722.56, 50.0], ["TopMetal1", 1722.56, 150.0], ["TopMetal1", 1722.56, 250.0], ["TopMetal1", 1722.56, 350.0], ["TopMetal1", 1722.56, 450.0], ["TopMetal1", 1722.56, 550.0], ["TopMetal1", 1722.56, 650.0], ["TopMetal1", 1722.56, 750.0], ["TopMetal1", 1722.56, 850.0], ["TopMetal1", 1722.56, 950.0], ["TopMetal1", 1722.56, 1050.0], ["TopMetal1", 1722.56, 1150.0], ["TopMetal1", 1722.56, 1250.0],
  ["TopMetal1", 1782.56, 50.0], ["TopMetal1", 1782.56, 150.0], ["TopMetal1", 1782.56, 250.0], ["TopMetal1", 1782.56, 350.0], ["TopMetal1", 1782.56, 450.0], ["TopMetal1", 1782.56, 550.0], ["TopMetal1", 1782.56, 650.0], ["TopMetal1", 1782.56, 750.0], ["TopMetal1", 1782.56, 850.0], ["TopMetal1", 1782.56, 950.0], ["TopMetal1", 1782.56, 1050.0], ["TopMetal1", 1782.56, 1150.0], ["TopMetal1", 1782.56, 1250.0],
  ["TopMetal1", 1842.56, 50.0], ["TopMetal1", 1842.56, 150.0], ["TopMetal1", 1842.56, 250.0], ["TopMetal1", 1842.56, 350.0], ["TopMetal1", 1842.56, 450.0], ["TopMetal1", 1842.56, 550.0], ["TopMetal1", 1842.56, 650.0], ["TopMetal1", 1842.56, 750.0], ["TopMetal1", 1842.56, 850.0], ["TopMetal1", 1842.56, 950.0], ["TopMetal1", 1842.56, 1050.0], ["TopMetal1", 1842.56, 1150.0], ["TopMetal1", 1842.56, 1250.0],
  ["TopMetal1", 1902.56, 50.0], ["TopMetal1", 1902.56, 150.0], ["TopMetal1", 1902.56, 250.0], ["TopMetal1", 1902.56, 350.0], ["TopMetal1", 1902.56, 450.0], ["TopMetal1", 1902.56, 550.0], ["TopMetal1", 1902.56, 650.0], ["TopMetal1", 1902.56, 750.0], ["TopMetal1", 1902.56, 850.0], ["TopMetal1", 1902.56, 950.0], ["TopMetal1", 1902.56, 1050.0], ["TopMetal1", 1902.56, 1150.0], ["TopMetal1", 1902.56, 1250.0],
]
sources.VSS = [
  ["TopMetal1", 72.56, 100.0], ["TopMetal1", 72.56, 200.0], ["TopMetal1", 72.56, 300.0], ["TopMetal1", 72.56, 400.0], ["TopMetal1", 72.56, 500.0], ["TopMetal1", 72.56, 600.0], ["TopMetal1", 72.56, 700.0], ["TopMetal1", 72.56, 800.0], ["TopMetal1", 72.56, 900.0], ["TopMetal1", 72.56, 1000.0], ["TopMetal1", 72.56, 1100.0], ["TopMetal1", 72.56, 1200.0],
  ["TopMetal1", 132.56, 100.0], ["TopMetal1", 132.56, 200.0], ["TopMetal1", 132.56, 300.0], ["TopMetal1", 132.56, 400.0], ["TopMetal1", 132.56, 500.0], ["TopMetal1", 132.56, 600.0], ["TopMetal1", 132.56, 700.0], ["TopMetal1", 132.56, 800.0], ["TopMetal1", 132.56, 900.0], ["TopMetal1", 132.56, 1000.0], ["TopMetal1", 132.56, 1100.0], ["TopMetal1", 132.56, 1200.0],
  ["TopMetal1", 192.56, 100.0], ["TopMetal1", 192.56, 200.0], ["TopMetal1", 192.56, 300.0], ["TopMetal1", 192.56, 400.0], ["TopMetal1", 192.56, 500.0], ["TopMetal1", 192.56, 600.0], ["TopMetal1", 192.56, 700.0], ["TopMetal1", 192.56, 800.0], ["TopMetal1", 192.56, 900.0], ["TopMetal1", 192.56, 1000.0], ["TopMetal1", 192.56, 1100.0], ["TopMetal1", 192.56, 1200.0],
  ["TopMetal1", 252.56, 100.0], ["TopMetal1", 252.56, 200.0], ["TopMetal1", 252.56, 300.0], ["TopMetal1", 252.56, 400.0], ["TopMetal1", 252.56, 500.0], ["TopMetal1", 252.56, 600.0], ["TopMetal1", 252.56, 700.0], ["TopMetal1", 252.56, 800.0], ["TopMetal1", 252.56, 900.0], ["TopMetal1", 252.56, 1000.0], ["TopMetal1", 252.56, 1100.0], ["TopMetal1", 252.56, 1200.0],
  ["TopMetal1", 312.56, 100.0], ["TopMetal1", 312.56, 200.0], ["TopMetal1", 312.56, 300.0], ["TopMetal1", 312.56, 400.0], ["TopMetal1", 312.56, 500.0], ["TopMetal1", 312.56, 600.0], ["TopMetal1", 312.56, 700.0], ["TopMetal1", 312.56, 800.0], ["TopMetal1", 312.56, 900.0], ["TopMetal1", 312.56, 1000.0], ["TopMetal1", 312.56, 1100.0], ["TopMetal1", 312.56, 1200.0],
  ["TopMetal1", 372.56, 100.0], ["TopMetal1", 372.56, 200.0], ["TopMetal1", 372.56, 300.0], ["TopMetal1", 372.56, 400.0], ["TopMetal1", 372.56, 500.0], ["TopMetal1", 372.56, 600.0], ["TopMetal1", 372.56, 700.0], ["TopMetal1", 372.56, 800.0], ["TopMetal1", 372.56, 900.0], ["TopMetal1", 372.56, 1000.0], ["TopMetal1", 372.56, 1100.0], ["TopMetal1", 372.56, 1200.0],
  ["TopMetal1", 432.56, 100.0], ["TopMetal1", 432.56, 200.0], ["TopMetal1", 432.56, 300.0], ["TopMetal1", 432.56, 400.0], ["TopMetal1", 432.56, 500.0], ["TopMetal1", 432.56, 600.0], ["TopMetal1", 432.56, 700.0], ["TopMetal1", 432.56, 800.0], ["TopMetal1", 432.56, 900.0], ["TopMetal1", 432.56, 1000.0], ["TopMetal1", 432.56, 1100.0], ["TopMetal1", 432.56, 1200.0],
  ["TopMetal1", 492.56, 100.0], ["TopMetal1", 492.56, 200.0], ["TopMetal1", 492.56, 300.0], ["TopMetal1", 492.56, 400.0], ["TopMetal1", 492.56, 500.0], ["TopMetal1", 492.56, 600.0], ["TopMetal1", 492.56, 700.0], ["TopMetal1", 492.56, 800.0], ["TopMetal1", 492.56, 900.0], ["TopMetal1", 492.56, 1000.0], ["TopMetal1", 492.56, 1100.0], ["TopMetal1", 492.56, 1200.0],
  ["TopMetal1", 552.56, 100.0], ["TopMetal1", 552.56, 200.0], ["TopMetal1", 552.56, 300.0], ["TopMetal1", 552.56, 400.0], ["TopMetal1", 552.56, 500.0], ["TopMetal1", 552.56, 600.0], ["TopMetal1", 552.56, 700.0], ["TopMetal1", 552.56, 800.0], ["TopMetal1", 552.56, 900.0], ["TopMetal1", 552.56, 1000.0], ["TopMetal1", 552.56, 1100.0], ["TopMetal1", 552.56, 1200.0],
  ["TopMetal1", 612.56, 100.0], ["TopMetal1", 612.56, 200.0], ["TopMetal1", 612.56, 300.0], ["TopMetal1", 612.56, 400.0], ["TopMetal1", 612.56, 500.0], ["TopMetal1", 612.56, 600.0], ["TopMetal1", 612.56, 700.0], ["TopMetal1", 612.56, 800.0], ["TopMetal1", 612.56, 900.0], ["TopMetal1", 612.56, 1000.0], ["TopMetal1", 612.56, 1100.0], ["TopMetal1", 612.56, 1200.0],
  ["TopMetal1", 672.56, 100.0], ["TopMetal1", 672.56, 200.0], ["TopMetal1", 672.56, 300.0], ["TopMetal1", 672.56, 400.0], ["TopMetal1", 672.56, 500.0], ["TopMetal1", 672.56, 600.0], ["TopMetal1", 672.56, 700.0], ["TopMetal1", 672.56, 800.0], ["TopMetal1", 672.56, 900.0], ["TopMetal1", 672.56, 1000.0], ["TopMetal1", 672.56, 1100.0], ["TopMetal1", 672.56, 1200.0],
  ["TopMetal1", 732.56, 100.0], ["TopMetal1", 732.56, 200.0], ["TopMetal1", 732.56, 300.0], ["TopMetal1", 732.56, 400.0], ["TopMetal1", 732.56, 500.0], ["TopMetal1", 732.56, 600.0], ["TopMetal1", 732.56, 700.0], ["TopMetal1", 732.56, 800.0], ["TopMetal1", 732.56, 900.0], ["TopMetal1", 732.56, 1000.0], ["TopMetal1", 732.56, 1100.0], ["TopMetal1", 732.56, 1200.0],
  ["TopMetal1", 792.56, 100.0], ["TopMetal1", 792.56, 200.0], ["TopMetal1", 792.56, 300.0], ["TopMetal1", 792.56, 400.0], ["TopMetal1", 792.56, 500.0], ["TopMetal1", 792.56, 600.0], ["TopMetal1", 792.56, 700.0], ["TopMetal1", 792.56, 800.0], ["TopMetal1", 792.56, 900.0], ["TopMetal1", 792.56, 1000.0], ["TopMetal1", 792.56, 1100.0], ["TopMetal1", 792.56, 1200.0],
  ["TopMetal1", 852.56, 100.0], ["TopMetal1", 852.56, 200.0], ["TopMetal1", 852.56, 300.0], ["TopMetal1", 852.56, 400.0], ["TopMetal1", 852.56, 500.0], ["TopMetal1", 852.56, 600.0], ["TopMetal1", 852.56, 700.0], ["TopMetal1", 852.56, 800.0], ["TopMetal1", 852.56, 900.0], ["TopMetal1", 852.56, 1000.0], ["TopMetal1", 852.56, 1100.0], ["TopMetal1", 852.56, 1200.0],
  ["TopMetal1", 912.56, 100.0], ["TopMetal1", 912.56, 200.0], ["TopMetal1", 912.56, 300.0], ["TopMetal1", 912.56, 400.0], ["TopMetal1", 912.56, 500.0], ["TopMetal1", 912.56, 600.0], ["TopMetal1", 912.56, 700.0], ["TopMetal1", 912.56, 800.0], ["TopMetal1", 912.56, 900.0], ["TopMetal1", 912.56, 1000.0], ["TopMetal1", 912.56, 1100.0], ["TopMetal1", 912.56, 1200.0],
  ["TopMetal1", 972.56, 100.0], ["TopMetal1", 972.56, 200.0], ["TopMetal1", 972.56, 300.0], ["TopMetal1", 972.56, 400.0], ["TopMetal1", 972.56, 500.0], ["TopMetal1", 972.56, 600.0], ["TopMetal1", 972.56, 700.0], ["TopMetal1", 972.56, 800.0], ["TopMetal1", 972.56, 900.0], ["TopMetal1", 972.56, 1000.0], ["TopMetal1", 972.56, 1100.0], ["TopMetal1", 972.56, 1200.0],
  ["TopMetal1", 1032.56, 100.0], ["TopMetal1", 1032.56, 200.0], ["TopMetal1", 1032.56, 300.0], ["TopMetal1", 1032.56, 400.0], ["TopMetal1", 1032.56, 500.0], ["TopMetal1", 1032.56, 600.0], ["TopMetal1", 1032.56, 700.0], ["TopMetal1", 1032.56, 800.0], ["TopMetal1", 1032.56, 900.0], ["TopMetal1", 1032.56, 1000.0], ["TopMetal1", 1032.56, 1100.0], ["TopMetal1", 1032.56, 1200.0],
  ["TopMetal1", 1092.56, 100.0], ["TopMetal1", 1092.56, 200.0], ["TopMetal1", 1092.56, 300.0], ["TopMetal1", 1092.56, 400.0], ["TopMetal1", 1092.56, 500.0], ["TopMetal1", 1092.56, 600.0], ["TopMetal1", 1092.56, 700.0], ["TopMetal1", 1092.56, 800.0], ["TopMetal1", 1092.56, 900.0], ["TopMetal1", 1092.56, 1000.0], ["TopMetal1", 1092.56, 1100.0], ["TopMetal1", 1092.56, 1200.0],
  ["TopMetal1", 1152.56, 100.0], ["TopMetal1", 1152.56, 200.0], ["TopMetal1", 1152.56, 300.0], ["TopMetal1", 1152.56, 400.0], ["TopMetal1", 1152.56, 500.0], ["TopMetal1", 1152.56, 600.0], ["TopMetal1", 1152.56, 700.0], ["TopMetal1", 1152.56, 800.0], ["TopMetal1", 1152.56, 900.0], ["TopMetal1", 1152.56, 1000.0], ["TopMetal1", 1152.56, 1100.0], ["TopMetal1", 1152.56, 1200.0],
  ["TopMetal1", 1212.56, 100.0], ["TopMetal1", 1212.56, 200.0], ["TopMetal1", 1212.56, 300.0], ["TopMetal1", 1212.56, 400.0], ["TopMetal1", 1212.56, 500.0], ["TopMetal1", 1212.56, 600.0], ["TopMetal1", 1212.56, 700.0], ["TopMetal1", 1212.56, 800.0], ["TopMetal1", 1212.56, 900.0], ["TopMetal1", 1212.56, 1000.0], ["TopMetal1", 1212.56, 1100.0], ["TopMetal1", 1212.56, 1200.0],
  ["TopMetal1", 1272.56, 100.0], ["TopMetal1", 1272.56, 200.0], ["TopMetal1", 1272.56, 300.0], ["TopMetal1", 1272.56, 400.0], ["TopMetal1", 1272.56, 500.0], ["TopMetal1", 1272.56, 600.0], ["TopMetal1", 1272.56, 700.0], ["TopMetal1", 1272.56, 800.0], ["TopMetal1", 1272.56, 900.0], ["TopMetal1", 1272.56, 1000.0], ["TopMetal1", 1272.56, 1100.0], ["TopMetal1", 1272.56, 1200.0],
  ["TopMetal1", 1332.56, 100.0], ["TopMetal1", 1332.56, 200.0], ["TopMetal1", 1332.56, 300.0], ["TopMetal1", 1332.56, 400.0], ["TopMetal1", 1332.56, 500.0], ["TopMetal1", 1332.56, 600.0], ["TopMetal1", 1332.56, 700.0], ["TopMetal1", 1332.56, 800.0], ["TopMetal1", 1332.56, 900.0], ["TopMetal1", 1332.56, 1000.0], ["TopMetal1", 1332.56, 1100.0], ["TopMetal1", 1332.56, 1200.0],
  ["TopMetal1", 1392.56, 100.0], ["TopMetal1", 1392.56, 200.0], ["TopMetal1", 1392.56, 300.0], ["TopMetal1", 1392.56, 400.0], ["TopMetal1", 1392.56, 500.0], ["TopMetal1", 1392.56, 600.0], ["TopMetal1", 1392.56, 700.0], ["TopMetal1", 1392.56, 800.0], ["TopMetal1", 1392.56, 900.0], ["TopMetal1", 1392.56, 1000.0], ["TopMetal1", 1392.56, 1100.0], ["TopMetal1", 1392.56, 1200.0],
  ["TopMetal1", 1452.56, 100.0], ["TopMetal1", 1452.56, 200.0], ["TopMetal1", 1452.56, 300.0], ["TopMetal1", 1452.56, 400.0], ["TopMetal1", 1452.56, 500.0], ["TopMetal1", 1452.56, 600.0], ["TopMetal1", 1452.56, 700.0], ["TopMetal1", 1452.56, 800.0], ["TopMetal1", 1452.56, 900.0], ["TopMetal1", 1452.56, 1000.0], ["TopMetal1", 1452.56, 1100.0], ["TopMetal1", 1452.56, 1200.0],
  ["TopMetal1", 1512.56, 100.0], ["TopMetal1", 1512.56, 200.0], ["TopMetal1", 1512.56, 300.0], ["TopMetal1", 1512.56, 400.0], ["TopMetal1", 1512.56, 500.0], ["TopMetal1", 1512.56, 600.0], ["TopMetal1", 1512.56, 700.0], ["TopMetal1", 1512.56, 800.0], ["TopMetal1", 1512.56, 900.0], ["TopMetal1", 1512.56, 1000.0], ["TopMetal1", 1512.56, 1100.0], ["TopMetal1", 1512.56, 1200.0],
  ["TopMetal1", 1572.56, 100.0], ["TopMetal1", 1572.56, 200.0], ["TopMetal1", 1572.56, 300.0], ["TopMetal1", 1572.56, 400.0], ["TopMetal1", 1572.56, 500.0], ["TopMetal1", 1572.56, 600.0], ["TopMetal1", 1572.56, 700.0], ["TopMetal1", 1572.56, 800.0], ["TopMetal1", 1572.56, 900.0], ["TopMetal1", 1572.56, 1000.0], ["TopMetal1", 1572.56, 1100.0], ["TopMetal1", 1572.56, 1200.0],
  ["TopMetal1", 1632.56, 100.0], ["TopMetal1", 1632.56, 200.0], ["TopMetal1", 1632.56, 300.0], ["TopMetal1", 1632.56, 400.0], ["TopMetal1", 1632.56, 500.0], ["TopMetal1", 1632.56, 600.0], ["TopMetal1", 1632.56, 700.0], ["TopMetal1", 1632.56, 800.0], ["TopMetal1", 1632.56, 900.0], ["TopMetal1", 1632.56, 1000.0], ["TopMetal1", 1632.56, 1100.0], ["TopMetal1", 1632.56, 1200.0],
  ["TopMetal1", 1692.56, 100.0], ["TopMetal1", 1692.56, 200.0], ["TopMetal1", 1692.56, 300.0], ["TopMetal1", 1692.56, 400.0], ["TopMetal1", 1692.56, 500.0], ["TopMetal1", 1692.56, 600.0], ["TopMetal1", 1692.56, 700.0], ["TopMetal1", 1692.56, 800.0], ["TopMetal1", 1692.56, 900.0], ["TopMetal1", 1692.56, 1000.0], ["TopMetal1", 1692.56, 1100.0], ["TopMetal1", 1692.56, 1200.0],
  ["TopMetal1", 1752.56, 100.0], ["TopMetal1", 1752.56, 200.0], ["TopMetal1", 1752.56, 300.0], ["TopMetal1", 1752.56, 400.0], ["TopMetal1", 1752.56, 500.0], ["TopMetal1", 1752.56, 600.0], ["TopMetal1", 1752.56, 700.0], ["TopMetal1", 1752.56, 800.0], ["TopMetal1", 1752.56, 900.0], ["TopMetal1", 1752.56, 1000.0], ["TopMetal1", 1752.56, 1100.0], ["TopMetal1", 1752.56, 1200.0],
  ["TopMetal1", 1812.56, 100.0], ["TopMetal1", 1812.56, 200.0], ["TopMetal1", 1812.56, 300.0], ["TopMetal1", 1812.56, 400.0], ["TopMetal1", 1812.56, 500.0], ["TopMetal1", 1812.56, 600.0], ["TopMetal1", 1812.56, 700.0], ["TopMetal1", 1812.56, 800.0], ["TopMetal1", 1812.56, 900.0], ["TopMetal1", 1812.56, 1000.0], ["TopMetal1", 1812.56, 1100.0], ["TopMetal1", 1812.56, 1200.0],
  ["TopMetal1", 1872.56, 100.0], ["TopMetal1", 1872.56, 200.0], ["TopMetal1", 1872.56, 300.0], ["TopMetal1", 1872.56, 400.0], ["TopMetal1", 1872.56, 500.0], ["TopMetal1", 1872.56, 600.0], ["TopMetal1", 1872.56, 700.0], ["TopMetal1", 1872.56, 800.0], ["TopMetal1", 1872.56, 900.0], ["TopMetal1", 1872.56, 1000.0], ["TopMetal1", 1872.56, 1100.0], ["TopMetal1", 1872.56, 1200.0],
]

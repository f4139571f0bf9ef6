include = "signoff/dic.limits.toml"
design = "eco/dic_eco1.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/eco1/synth/dic.v"
odb = "build/eco1/pnr/$stage.odb"
gds = "build/eco1/pnr/$stage.gds"

# CHANGE ORDER
# Release 1.1's final database is the start. The counters' old next-state cones are removed
# and the new ones placed and routed, and nothing else of the start may change.
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the cells under except are the gates and repair buffers of the counters' old next-state cones, which drive nothing once the 160 counter registers take their new cones, and are removed"
# removed cells, written by eco/eco1_frozen.py --write
except = [
  "_40111_",
  "_40112_",
  "_40113_",
  "_40114_",
  "_40115_",
  "_40116_",
  "_40117_",
  "_40118_",
  "_40119_",
  "_40120_",
  "_40121_",
  "_40122_",
  "_40123_",
  "_40124_",
  "_40125_",
  "_40126_",
  "_40127_",
  "_40128_",
  "_40129_",
  "_40130_",
  "_40131_",
  "_40132_",
  "_40133_",
  "_40134_",
  "_40135_",
  "_40136_",
  "_40137_",
  "_40138_",
  "_40139_",
  "_40140_",
  "_40141_",
  "_40142_",
  "_40145_",
  "_40146_",
  "_40147_",
  "_40148_",
  "_40149_",
  "_40150_",
  "_40151_",
  "_40152_",
  "_40153_",
  "_40154_",
  "_40155_",
  "_40156_",
  "_40157_",
  "_40158_",
  "_40159_",
  "_40160_",
  "_40161_",
  "_40162_",
  "_40163_",
  "_40164_",
  "_40166_",
  "_40167_",
  "_40168_",
  "_40169_",
  "_40170_",
  "_40171_",
  "_40172_",
  "_40173_",
  "_40174_",
  "_40175_",
  "_40176_",
  "_40177_",
  "_40178_",
  "_40179_",
  "_40180_",
  "_40181_",
  "_40182_",
  "_40183_",
  "_40184_",
  "_40185_",
  "_40186_",
  "_40187_",
  "_40188_",
  "_40189_",
  "_40190_",
  "_40192_",
  "_40193_",
  "_40194_",
  "_40195_",
  "_40196_",
  "_40197_",
  "_40198_",
  "_40199_",
  "_40200_",
  "_40201_",
  "_40202_",
  "_40203_",
  "_40204_",
  "_40205_",
  "_40206_",
  "_40207_",
  "_40208_",
  "_40209_",
  "_40210_",
  "_40211_",
  "_40212_",
  "_40213_",
  "_40214_",
  "_40215_",
  "_40216_",
  "_40217_",
  "_40218_",
  "_40220_",
  "_40221_",
  "_40223_",
  "_40224_",
  "_40225_",
  "_40226_",
  "_40227_",
  "_40228_",
  "_40229_",
  "_40230_",
  "_40231_",
  "_40232_",
  "_40233_",
  "_40234_",
  "_40235_",
  "_40236_",
  "_40237_",
  "_40238_",
  "_40239_",
  "_40240_",
  "_40241_",
  "_40242_",
  "_40243_",
  "_40244_",
  "_40245_",
  "_40246_",
  "_40247_",
  "_40248_",
  "_40249_",
  "_40250_",
  "_40251_",
  "_40252_",
  "_40253_",
  "_40254_",
  "_40255_",
  "_40256_",
  "_40257_",
  "_40258_",
  "_40259_",
  "_40260_",
  "_40261_",
  "_40262_",
  "_40263_",
  "_40264_",
  "_40265_",
  "_40266_",
  "_40267_",
  "_40268_",
  "_40269_",
  "_40270_",
  "_40271_",
  "_40272_",
  "_40273_",
  "_40274_",
  "_40275_",
  "_40276_",
  "_40277_",
  "_40278_",
  "_40280_",
  "_40281_",
  "_40282_",
  "_40283_",
  "_40284_",
  "_40285_",
  "_40286_",
  "_40287_",
  "_40288_",
  "_40289_",
  "_40290_",
  "_40291_",
  "_40292_",
  "_40293_",
  "_40294_",
  "_40295_",
  "_40296_",
  "_40297_",
  "_40298_",
  "_40299_",
  "_40300_",
  "_40301_",
  "_40302_",
  "_40303_",
  "_40304_",
  "_40306_",
  "_40307_",
  "_40308_",
  "_40309_",
  "_40310_",
  "_40311_",
  "_40312_",
  "_40313_",
  "_40314_",
  "_40315_",
  "_40316_",
  "_40317_",
  "_40318_",
  "_40319_",
  "_40320_",
  "_40321_",
  "_40322_",
  "_40323_",
  "_40324_",
  "_40325_",
  "_40326_",
  "_40327_",
  "_40328_",
  "_40329_",
  "_40330_",
  "_40331_",
  "_40332_",
  "_40333_",
  "_40334_",
  "_40335_",
  "_40336_",
  "_40337_",
  "_40338_",
  "_40339_",
  "_40340_",
  "_40341_",
  "_40342_",
  "_40343_",
  "_40344_",
  "_40345_",
  "_40346_",
  "_40347_",
  "_40348_",
  "_40349_",
  "_40350_",
  "_40351_",
  "_40352_",
  "_40353_",
  "_40354_",
  "_40355_",
  "_40356_",
  "_40357_",
  "_40358_",
  "_40359_",
  "_40360_",
  "_40361_",
  "_40362_",
  "_40363_",
  "_40364_",
  "_40365_",
  "_40366_",
  "_40367_",
  "_40368_",
  "_40369_",
  "_40370_",
  "_40371_",
  "_40372_",
  "_40373_",
  "_40375_",
  "_40376_",
  "_40377_",
  "_40378_",
  "_40379_",
  "_40380_",
  "_40381_",
  "_40382_",
  "_40383_",
  "_40384_",
  "_40385_",
  "_40387_",
  "_40388_",
  "_40389_",
  "_40390_",
  "_40391_",
  "_40392_",
  "_40393_",
  "_40394_",
  "_40395_",
  "_40396_",
  "_40397_",
  "_40398_",
  "_40399_",
  "_40400_",
  "_40401_",
  "_40402_",
  "_40403_",
  "_40404_",
  "_40405_",
  "_40406_",
  "_40407_",
  "_40408_",
  "_40409_",
  "_40410_",
  "_40411_",
  "_40412_",
  "_40413_",
  "_40414_",
  "_40415_",
  "_40417_",
  "_40418_",
  "_40419_",
  "_40420_",
  "_40421_",
  "_40422_",
  "_40423_",
  "_40424_",
  "_40426_",
  "_40427_",
  "_40428_",
  "_40429_",
  "_40430_",
  "_40431_",
  "_40432_",
  "_40433_",
  "_40434_",
  "_40435_",
  "_40436_",
  "_40437_",
  "_40438_",
  "_40439_",
  "_40440_",
  "_40441_",
  "_40442_",
  "_40443_",
  "_40444_",
  "_40445_",
  "_40446_",
  "_40447_",
  "_40448_",
  "_40449_",
  "_40450_",
  "_40451_",
  "_40452_",
  "_40453_",
  "_40454_",
  "_40455_",
  "_40456_",
  "_40457_",
  "_40458_",
  "_40459_",
  "_40460_",
  "_40461_",
  "_40462_",
  "_40463_",
  "_40464_",
  "_40465_",
  "_40466_",
  "_40467_",
  "_40468_",
  "_40469_",
  "_40470_",
  "_40471_",
  "_40472_",
  "_40473_",
  "_40474_",
  "_40475_",
  "_40476_",
  "_40477_",
  "_40478_",
  "_40479_",
  "_40480_",
  "_40481_",
  "_40482_",
  "_40483_",
  "_40484_",
  "_40485_",
  "_40486_",
  "_40487_",
  "_40488_",
  "_40489_",
  "_40490_",
  "_40491_",
  "_40493_",
  "_40494_",
  "_40495_",
  "_40496_",
  "_40497_",
  "_40498_",
  "_40499_",
  "_40500_",
  "_40501_",
  "_40502_",
  "_40503_",
  "_40504_",
  "_40505_",
  "_40506_",
  "_40507_",
  "_40508_",
  "_40509_",
  "_40510_",
  "_40511_",
  "_40512_",
  "_40513_",
  "_40514_",
  "_40515_",
  "_40516_",
  "_40517_",
  "_40518_",
  "_40519_",
  "_40520_",
  "_40521_",
  "_40522_",
  "_40523_",
  "_40524_",
  "_40525_",
  "_40526_",
  "_40527_",
  "_40528_",
  "_40529_",
  "_40530_",
  "_40532_",
  "_40533_",
  "_40534_",
  "_40535_",
  "_40536_",
  "_40537_",
  "_40538_",
  "_40539_",
  "_40540_",
  "_40541_",
  "_40542_",
  "_40543_",
  "_40544_",
  "_40545_",
  "_40546_",
  "_40547_",
  "_40548_",
  "_40549_",
  "_40550_",
  "_40551_",
  "_40553_",
  "_40554_",
  "_40555_",
  "_40556_",
  "_40557_",
  "_40558_",
  "_40559_",
  "_40560_",
  "_40561_",
  "_40562_",
  "_40563_",
  "_40564_",
  "_40565_",
  "_40566_",
  "_40567_",
  "_40568_",
  "_40569_",
  "_40570_",
  "_40571_",
  "_40572_",
  "_40573_",
  "_40574_",
  "_40575_",
  "_40576_",
  "_40577_",
  "_40578_",
  "_40579_",
  "_40580_",
  "_40581_",
  "_40582_",
  "_40583_",
  "_40584_",
  "_40585_",
  "_40586_",
  "_40587_",
  "_40588_",
  "_40589_",
  "_40590_",
  "_40591_",
  "_40592_",
  "_40593_",
  "_40594_",
  "_40595_",
  "_40596_",
  "_40597_",
  "_40598_",
  "_40599_",
  "_40600_",
  "_40601_",
  "_40602_",
  "_40603_",
  "_40604_",
  "_40605_",
  "_40606_",
  "_40607_",
  "_40608_",
  "_40609_",
  "_40610_",
  "_40611_",
  "_40612_",
  "_40613_",
  "_40614_",
  "_40615_",
  "_40616_",
  "_40617_",
  "_40618_",
  "_40619_",
  "_40620_",
  "_40621_",
  "_40623_",
  "_40624_",
  "_40625_",
  "_40626_",
  "_40627_",
  "_40628_",
  "_40629_",
  "_40630_",
  "_40631_",
  "_40632_",
  "_40633_",
  "_40634_",
  "_40635_",
  "_40636_",
  "_40637_",
  "_40638_",
  "_40639_",
  "_40640_",
  "_40641_",
  "_40642_",
  "_40644_",
  "_40645_",
  "_40646_",
  "_40647_",
  "_40648_",
  "_40649_",
  "_40650_",
  "_40651_",
  "_40652_",
  "_40653_",
  "_40654_",
  "_40655_",
  "_40656_",
  "_40657_",
  "_40658_",
  "_40659_",
  "_40660_",
  "_40661_",
  "_40662_",
  "_40663_",
  "_40664_",
  "_40665_",
  "_40666_",
  "_40667_",
  "_40668_",
  "_40669_",
  "_44146_",
  "_44147_",
  "_44148_",
  "_44149_",
  "_44150_",
  "_44151_",
  "_44152_",
  "_44154_",
  "_44155_",
  "_44157_",
  "_44158_",
  "fanout17959",
  "fanout17971",
  "fanout17972",
  "hold21710",
  "hold22791",
  "hold22906",
  "hold23219",
  "hold24346",
  "hold24445",
  "hold24511",
  "hold24594",
  "hold25047",
  "hold27098",
  "hold27908",
  "place13736",
]
# end of removed cells

# GOALS OF THE CHANGE ORDER
# The bounds come from the cones, counted before the edit (make eco1-count). The added cells
# allow 30 repair buffers beyond the new cones' cells. Every changed and new net is routed
# again, and the router may take up one neighbour for each.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 568

[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "nets_rerouted"
max = 1884

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN OUTPUTS IN FUNCTIONAL MODE
# The specification budgets the scan ports in shift mode only. In functional use nothing
# outside reads the chain ends, and they take the 0.5 ns budget of the core's other outputs
# so that no path is left untimed.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# SRAM MACROS
# The kit's models OR a write into the old word or are empty, so the project's plain-write models stand in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/ram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/ram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/ram/fakeram7_64x28.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave never answers with an error, so HRESP is always OKAY"

[[allow]]
what = "constant_output"
names = ["miss_addr[0]", "miss_addr[1]", "miss_addr[2]", "miss_addr[3]", "miss_addr[4]", "pkt_addr[0]", "pkt_addr[1]", "pkt_addr[2]", "pkt_addr[3]", "pkt_addr[4]"]
reason = "addresses are of 32-byte bundles, so bits 4 to 0 of every address output are zero"

[[allow]]
what = "constant_output"
names = ["pkt_slot_valid[0]"]
reason = "a packet holds at least one instruction, so slot 0 is always valid"

[[allow]]
what = "unread_input"
names = ["fill_addr[0]", "fill_addr[1]", "fill_addr[2]", "fill_addr[3]", "fill_addr[4]", "redir_addr[0]", "redir_addr[1]", "redir_addr[2]", "redir_addr[3]", "redir_addr[4]", "upd_branch[0]", "upd_branch[1]", "upd_branch[2]", "upd_branch[3]", "upd_branch[4]", "upd_target[0]", "upd_target[1]", "upd_target[2]", "upd_target[3]", "upd_target[4]"]
reason = "addresses are of 32-byte bundles, and the interface ignores bits 4 to 0 of every address input"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every register access is a word access, so the byte address and size are not checked, only HTRANS[1] tells an active transfer from IDLE or BUSY, and only write-data bits 1 and 0 hold register fields"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each raw reset reaches only two-flop chains: its own domain's reset synchroniser and the synchroniser that gives the other domain its reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_value[*]_reg"]
reason = "CTRL enable levels, one chain per bit, each bit used on its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.core_ready_launch_reg"]
reason = "core_ready level launched from a core flip-flop into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.inv_request_reg", "u_csr_sync.count_request_reg"]
reason = "four-phase request levels held until acknowledged; either reset clears the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_sync.inv_acknowledge_reg", "u_csr_sync.count_acknowledge_reg"]
reason = "four-phase acknowledge levels; either reset clears the chain"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.count_index[*]_reg"]
to = ["u_counters.snapshot_value[*]_reg"]
reason = "counter index, stable while count_request is up; loaded into the snapshot only by snapshot_capture, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_sync.count_index[*]_reg"]
to = ["u_counters.hits[*]_reg", "u_counters.misses[*]_reg", "u_counters.btb_hits[*]_reg", "u_counters.redirects[*]_reg", "u_counters.malformed[*]_reg"]
reason = "counter index, stable while count_request is up; it selects the counter to clear only in the cycle of snapshot_capture, which follows the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_value[*]_reg"]
to = ["u_csr_sync.count_value[*]_reg"]
reason = "holding register, stable while count_acknowledge is up; loaded only when the synchronised acknowledge shows it"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held constant in each mode"

# Written by eco/frozen.py from the ECO stage's build/eco/final/changes.txt (make eco-frozen).
# 229 cells added, 14 of them new clock sinks, 102 removed, 30 rewired.
[frozen]
start = "build/sosnar_attn/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = [
  "_12481_",
  "_12482_",
  "_12483_",
  "_12484_",
  "_12550_",
  "_12552_",
  "_12553_",
  "_12554_",
  "_12555_",
  "_12556_",
  "_12557_",
  "_12558_",
  "_12559_",
  "_12563_",
  "_12564_",
  "_12565_",
  "_12566_",
  "_12567_",
  "_12568_",
  "_12575_",
  "_12582_",
  "_12583_",
  "_12584_",
  "_12585_",
  "_12586_",
  "_12587_",
  "_12588_",
  "_12589_",
  "_12590_",
  "_12591_",
  "_12592_",
  "_12593_",
  "_12594_",
  "_12595_",
  "_12596_",
  "_12597_",
  "_12598_",
  "_12614_",
  "_12615_",
  "_12616_",
  "_12617_",
  "_12618_",
  "_12619_",
  "_12650_",
  "_12693_",
  "_12694_",
  "_12696_",
  "_12697_",
  "_12714_",
  "_12998_",
  "_12999_",
  "_13000_",
  "_13001_",
  "_13002_",
  "_13003_",
  "_13004_",
  "_13005_",
  "_13006_",
  "_15297_",
  "_15298_",
  "_15299_",
  "_15300_",
  "_15305_",
  "_15306_",
  "_15307_",
  "_15308_",
  "_15309_",
  "_15310_",
  "_15312_",
  "_15318_",
  "_15319_",
  "_15320_",
  "_15321_",
  "_15322_",
  "_15353_",
  "_15354_",
  "_15362_",
  "_15365_",
  "_15376_",
  "_15377_",
  "eco_0",
  "eco_1",
  "eco_10",
  "eco_100",
  "eco_101",
  "eco_102",
  "eco_103",
  "eco_104",
  "eco_105",
  "eco_106",
  "eco_107",
  "eco_108",
  "eco_109",
  "eco_11",
  "eco_110",
  "eco_111",
  "eco_112",
  "eco_113",
  "eco_114",
  "eco_115",
  "eco_116",
  "eco_117",
  "eco_118",
  "eco_119",
  "eco_12",
  "eco_120",
  "eco_121",
  "eco_122",
  "eco_123",
  "eco_124",
  "eco_125",
  "eco_126",
  "eco_127",
  "eco_128",
  "eco_129",
  "eco_13",
  "eco_130",
  "eco_131",
  "eco_132",
  "eco_133",
  "eco_134",
  "eco_135",
  "eco_136",
  "eco_137",
  "eco_138",
  "eco_139",
  "eco_14",
  "eco_140",
  "eco_141",
  "eco_142",
  "eco_143",
  "eco_144",
  "eco_145",
  "eco_146",
  "eco_147",
  "eco_148",
  "eco_149",
  "eco_15",
  "eco_150",
  "eco_151",
  "eco_152",
  "eco_153",
  "eco_154",
  "eco_155",
  "eco_156",
  "eco_157",
  "eco_158",
  "eco_159",
  "eco_16",
  "eco_160",
  "eco_161",
  "eco_162",
  "eco_163",
  "eco_164",
  "eco_165",
  "eco_166",
  "eco_167",
  "eco_168",
  "eco_169",
  "eco_17",
  "eco_170",
  "eco_171",
  "eco_172",
  "eco_173",
  "eco_174",
  "eco_175",
  "eco_176",
  "eco_177",
  "eco_178",
  "eco_179",
  "eco_18",
  "eco_180",
  "eco_181",
  "eco_182",
  "eco_183",
  "eco_184",
  "eco_185",
  "eco_186",
  "eco_187",
  "eco_188",
  "eco_189",
  "eco_19",
  "eco_190",
  "eco_191",
  "eco_192",
  "eco_193",
  "eco_194",
  "eco_195",
  "eco_196",
  "eco_197",
  "eco_198",
  "eco_199",
  "eco_2",
  "eco_20",
  "eco_200",
  "eco_201",
  "eco_202",
  "eco_203",
  "eco_204",
  "eco_205",
  "eco_206",
  "eco_207",
  "eco_21",
  "eco_22",
  "eco_23",
  "eco_24",
  "eco_25",
  "eco_26",
  "eco_27",
  "eco_28",
  "eco_29",
  "eco_3",
  "eco_30",
  "eco_31",
  "eco_32",
  "eco_33",
  "eco_34",
  "eco_35",
  "eco_36",
  "eco_37",
  "eco_38",
  "eco_39",
  "eco_4",
  "eco_40",
  "eco_41",
  "eco_42",
  "eco_43",
  "eco_44",
  "eco_45",
  "eco_46",
  "eco_47",
  "eco_48",
  "eco_49",
  "eco_5",
  "eco_50",
  "eco_51",
  "eco_52",
  "eco_53",
  "eco_54",
  "eco_55",
  "eco_56",
  "eco_57",
  "eco_58",
  "eco_59",
  "eco_6",
  "eco_60",
  "eco_61",
  "eco_62",
  "eco_63",
  "eco_64",
  "eco_65",
  "eco_66",
  "eco_67",
  "eco_68",
  "eco_69",
  "eco_7",
  "eco_70",
  "eco_71",
  "eco_72",
  "eco_73",
  "eco_74",
  "eco_75",
  "eco_76",
  "eco_77",
  "eco_78",
  "eco_79",
  "eco_8",
  "eco_80",
  "eco_81",
  "eco_82",
  "eco_83",
  "eco_84",
  "eco_85",
  "eco_86",
  "eco_87",
  "eco_88",
  "eco_89",
  "eco_9",
  "eco_90",
  "eco_91",
  "eco_92",
  "eco_93",
  "eco_94",
  "eco_95",
  "eco_96",
  "eco_97",
  "eco_98",
  "eco_99",
  "hold13314",
  "hold13347",
  "load_slew10017",
  "load_slew10018",
  "load_slew10019",
  "load_slew10025",
  "load_slew10184",
  "load_slew10191",
  "load_slew10494",
  "load_slew10516",
  "load_slew10522",
  "load_slew13560",
  "load_slew13561",
  "load_slew13562",
  "load_slew13563",
  "load_slew13564",
  "load_slew2365",
  "load_slew2391",
  "load_slew9013",
  "load_slew9014",
  "load_slew9018",
  "load_slew9019",
  "load_slew9022",
  "load_slew9065",
  "load_slew9068",
  "load_slew9073",
  "load_slew9340",
  "rebuffer13565",
  "rebuffer13566",
  "u_ahb.ahb_hrdata[8]$_DFFE_PP_",
  "u_ahb.ahb_hrdata[9]$_DFFE_PP_",
  "u_ahb.ahb_hresp$_SDFFE_PP0P_",
  "u_ahb.state[0]$_SDFFE_PP0P_",
  "u_ahb.state[1]$_SDFFE_PP0P_",
  "u_regs.ack_rdata[0]$_DFFE_PP_",
  "u_regs.ack_rdata[10]$_DFFE_PP_",
  "u_regs.ack_rdata[16]$_DFFE_PP_",
  "u_regs.ack_rdata[17]$_DFFE_PP_",
  "u_regs.ack_rdata[1]$_DFFE_PP_",
  "u_regs.ack_rdata[2]$_DFFE_PP_",
  "u_regs.ack_rdata[31]$_DFFE_PP_",
  "u_regs.ack_rdata[4]$_DFFE_PP_",
  "u_regs.ack_rdata[5]$_DFFE_PP_",
  "u_regs.ack_rdata[8]$_DFFE_PP_",
  "u_regs.ack_rdata[9]$_DFFE_PP_",
  "u_regs.error_info[0]$_SDFFE_PP0P_",
  "u_regs.error_info[10]$_SDFFE_PP0P_",
  "u_regs.error_info[1]$_SDFFE_PP0P_",
  "u_regs.error_info[2]$_SDFFE_PP0P_",
  "u_regs.error_info[3]$_SDFFE_PP0P_",
  "u_regs.error_info[4]$_SDFFE_PP0P_",
  "u_regs.error_info[5]$_SDFFE_PP0P_",
  "u_regs.error_info[6]$_SDFFE_PP0P_",
  "u_regs.error_info[7]$_SDFFE_PP0P_",
  "u_regs.error_info[8]$_SDFFE_PP0P_",
  "u_regs.error_info[9]$_SDFFE_PP0P_",
  "u_regs.status[1]$_SDFF_PP0_",
  "u_rx.count[0]$_SDFF_PP0_",
  "u_rx.count[1]$_SDFF_PP0_",
  "u_rx.read_pointer$_SDFF_PP0_",
  "u_rx.ready$_SDFF_PP0_",
  "u_sequencer.beat_index[0]$_SDFFE_PP0P_",
  "u_sequencer.beat_index[1]$_SDFFE_PP0P_",
  "u_sequencer.cv_in_valid$_SDFF_PP0_",
  "u_sequencer.in_message$_SDFFE_PP0P_",
  "u_sequencer.line_info[6][5]$_DFF_P_",
  "u_sequencer.message_kind[0]$_DFFE_PP_",
  "u_sequencer.message_kind[1]$_DFFE_PP_",
  "u_sequencer.message_sb_kind[0]$_DFFE_PP_",
  "u_sequencer.message_sb_kind[1]$_DFFE_PP_",
  "u_sequencer.message_sb_kind[2]$_DFFE_PP_",
  "u_sequencer.message_tile[0]$_DFFE_PP_",
  "u_sequencer.message_tile[1]$_DFFE_PP_",
]
reason = "the functional ECO of release 1.3 (ERR_INFO and ID version 2): it adds the patched netlist's cones (eco_*), the new registers, which are new sinks of existing clock leaves, and its repair and hold cells, removes the release gates that only the replaced cones used, and rewires the changed registers' D pins and the scan input of the chain flop after the new ones"

# ECO 2 on the spare-cell base: written by flow/eco2/plan.py from the base's final layout
# Each row connects a pin to a net; an island of - marks a cell of the design.
# island	cell	pin	net
spare_015	spare_015_nand2_0	A	net1492
spare_015	spare_015_nand2_0	B	_014544_
spare_015	spare_015_nand2_0	Y	eco2_counters_clear
spare_016	spare_016_nor3	A	_014669_
spare_016	spare_016_nor3	B	_001221_
spare_016	spare_016_nor3	C	_001222_
spare_016	spare_016_nor3	Y	eco2_stall_full_1_0
spare_017	spare_017_nor3	A	_001223_
spare_017	spare_017_nor3	B	_001224_
spare_017	spare_017_nor3	C	_001225_
spare_017	spare_017_nor3	Y	eco2_stall_full_1_1
spare_053	spare_053_nor3	A	_001226_
spare_053	spare_053_nor3	B	_001227_
spare_053	spare_053_nor3	C	_001228_
spare_053	spare_053_nor3	Y	eco2_stall_full_1_2
spare_053	spare_053_nor2_0	A	_001229_
spare_053	spare_053_nor2_0	B	_001230_
spare_053	spare_053_nor2_0	Y	eco2_stall_full_1_3
spare_018	spare_018_nor3	A	_001231_
spare_018	spare_018_nor3	B	_001232_
spare_018	spare_018_nor3	C	_001233_
spare_018	spare_018_nor3	Y	eco2_stall_full_1_4
spare_053	spare_053_nor2_1	A	_001234_
spare_053	spare_053_nor2_1	B	_001235_
spare_053	spare_053_nor2_1	Y	eco2_stall_full_1_5
spare_018	spare_018_nor2_0	A	_001236_
spare_018	spare_018_nor2_0	B	_001237_
spare_018	spare_018_nor2_0	Y	eco2_stall_full_1_6
spare_018	spare_018_nor2_1	A	_001238_
spare_018	spare_018_nor2_1	B	_001239_
spare_018	spare_018_nor2_1	Y	eco2_stall_full_1_7
spare_019	spare_019_nor3	A	_001240_
spare_019	spare_019_nor3	B	_001242_
spare_019	spare_019_nor3	C	_001241_
spare_019	spare_019_nor3	Y	eco2_stall_full_1_8
spare_019	spare_019_nor2_0	A	_001243_
spare_019	spare_019_nor2_0	B	_001244_
spare_019	spare_019_nor2_0	Y	eco2_stall_full_1_9
spare_019	spare_019_nor2_1	A	_001247_
spare_019	spare_019_nor2_1	B	_001248_
spare_019	spare_019_nor2_1	Y	eco2_stall_full_1_10
spare_029	spare_029_nor3	A	_001251_
spare_029	spare_029_nor3	B	_001249_
spare_029	spare_029_nor3	C	_001250_
spare_029	spare_029_nor3	Y	eco2_stall_full_1_11
spare_029	spare_029_nor2_0	A	_001246_
spare_029	spare_029_nor2_0	B	_001245_
spare_029	spare_029_nor2_0	Y	eco2_stall_full_1_12
spare_017	spare_017_nand3	A	eco2_stall_full_1_0
spare_017	spare_017_nand3	B	eco2_stall_full_1_1
spare_017	spare_017_nand3	C	_001220_
spare_017	spare_017_nand3	Y	eco2_stall_full_2_0
spare_053	spare_053_nand3	A	eco2_stall_full_1_2
spare_053	spare_053_nand3	B	eco2_stall_full_1_3
spare_053	spare_053_nand3	C	eco2_stall_full_1_5
spare_053	spare_053_nand3	Y	eco2_stall_full_2_1
spare_018	spare_018_nand3	A	eco2_stall_full_1_4
spare_018	spare_018_nand3	B	eco2_stall_full_1_6
spare_018	spare_018_nand3	C	eco2_stall_full_1_7
spare_018	spare_018_nand3	Y	eco2_stall_full_2_2
spare_019	spare_019_nand3	A	eco2_stall_full_1_8
spare_019	spare_019_nand3	B	eco2_stall_full_1_9
spare_019	spare_019_nand3	C	eco2_stall_full_1_10
spare_019	spare_019_nand3	Y	eco2_stall_full_2_3
spare_029	spare_029_nand2_0	A	eco2_stall_full_1_11
spare_029	spare_029_nand2_0	B	eco2_stall_full_1_12
spare_029	spare_029_nand2_0	Y	eco2_stall_full_2_4
spare_027	spare_027_nor3	A	eco2_stall_full_2_0
spare_027	spare_027_nor3	B	eco2_stall_full_2_1
spare_027	spare_027_nor3	C	eco2_stall_full_2_2
spare_027	spare_027_nor3	Y	eco2_stall_full_3_0
spare_029	spare_029_nor2_1	A	eco2_stall_full_2_3
spare_029	spare_029_nor2_1	B	eco2_stall_full_2_4
spare_029	spare_029_nor2_1	Y	eco2_stall_full_3_1
spare_028	spare_028_nand2_0	A	eco2_stall_full_3_0
spare_028	spare_028_nand2_0	B	eco2_stall_full_3_1
spare_028	spare_028_nand2_0	Y	eco2_stall_full_4_0
spare_052	spare_052_aoi22	A1	spare_018_flop_0_scan
spare_052	spare_052_aoi22	A2	eco2_stall_full_4_0
spare_052	spare_052_aoi22	B1	eco2_counters_clear
spare_052	spare_052_aoi22	B2	eco2_counters_clear
spare_052	spare_052_aoi22	Y	eco2_stall_next
spare_018	spare_018_flop_0	D	eco2_stall_next
spare_017	spare_017_or2	A	eco2_counters_clear
spare_017	spare_017_or2	B	spare_018_flop_0_scan
spare_017	spare_017_or2	Y	eco2_stall_allowed
spare_017	spare_017_and2	A	_028708_
spare_017	spare_017_and2	B	eco2_stall_allowed
spare_017	spare_017_and2	Y	eco2_stall_enable
-	u_control.u_gate_stall_cycles.u_icg	ENA	eco2_stall_enable
spare_052	spare_052_nor3	A	_014561_
spare_052	spare_052_nor3	B	_001085_
spare_052	spare_052_nor3	C	_001087_
spare_052	spare_052_nor3	Y	eco2_job_full_1_0
spare_017	spare_017_nor2_0	A	_001086_
spare_017	spare_017_nor2_0	B	_001088_
spare_017	spare_017_nor2_0	Y	eco2_job_full_1_1
spare_017	spare_017_nor2_1	A	_001089_
spare_017	spare_017_nor2_1	B	_001090_
spare_017	spare_017_nor2_1	Y	eco2_job_full_1_2
spare_027	spare_027_nor2_0	A	_001091_
spare_027	spare_027_nor2_0	B	_001093_
spare_027	spare_027_nor2_0	Y	eco2_job_full_1_3
spare_028	spare_028_nor3	A	_001092_
spare_028	spare_028_nor3	B	_001094_
spare_028	spare_028_nor3	C	_001095_
spare_028	spare_028_nor3	Y	eco2_job_full_1_4
spare_008	spare_008_nor3	A	_001096_
spare_008	spare_008_nor3	B	_001097_
spare_008	spare_008_nor3	C	_001098_
spare_008	spare_008_nor3	Y	eco2_job_full_1_5
spare_007	spare_007_nor3	A	_001106_
spare_007	spare_007_nor3	B	_001104_
spare_007	spare_007_nor3	C	_001099_
spare_007	spare_007_nor3	Y	eco2_job_full_1_6
spare_028	spare_028_nor2_0	A	_001103_
spare_028	spare_028_nor2_0	B	_001100_
spare_028	spare_028_nor2_0	Y	eco2_job_full_1_7
spare_009	spare_009_nor3	A	_001105_
spare_009	spare_009_nor3	B	_001101_
spare_009	spare_009_nor3	C	_001102_
spare_009	spare_009_nor3	Y	eco2_job_full_1_8
spare_028	spare_028_nor2_1	A	_001107_
spare_028	spare_028_nor2_1	B	_001108_
spare_028	spare_028_nor2_1	Y	eco2_job_full_1_9
spare_008	spare_008_nor2_0	A	_001109_
spare_008	spare_008_nor2_0	B	_001111_
spare_008	spare_008_nor2_0	Y	eco2_job_full_1_10
spare_009	spare_009_nor2_0	A	_001110_
spare_009	spare_009_nor2_0	B	_001113_
spare_009	spare_009_nor2_0	Y	eco2_job_full_1_11
spare_008	spare_008_nor2_1	A	_001112_
spare_008	spare_008_nor2_1	B	_001115_
spare_008	spare_008_nor2_1	Y	eco2_job_full_1_12
spare_052	spare_052_nand3	A	eco2_job_full_1_0
spare_052	spare_052_nand3	B	_014560_
spare_052	spare_052_nand3	C	eco2_job_full_1_1
spare_052	spare_052_nand3	Y	eco2_job_full_2_0
spare_051	spare_051_nand3	A	eco2_job_full_1_2
spare_051	spare_051_nand3	B	eco2_job_full_1_6
spare_051	spare_051_nand3	C	eco2_job_full_1_3
spare_051	spare_051_nand3	Y	eco2_job_full_2_1
spare_008	spare_008_nand3	A	eco2_job_full_1_5
spare_008	spare_008_nand3	B	eco2_job_full_1_10
spare_008	spare_008_nand3	C	eco2_job_full_1_12
spare_008	spare_008_nand3	Y	eco2_job_full_2_2
spare_009	spare_009_nand3	A	eco2_job_full_1_8
spare_009	spare_009_nand3	B	eco2_job_full_1_11
spare_009	spare_009_nand3	C	eco2_job_full_1_4
spare_009	spare_009_nand3	Y	eco2_job_full_2_3
spare_028	spare_028_nand2_1	A	eco2_job_full_1_7
spare_028	spare_028_nand2_1	B	eco2_job_full_1_9
spare_028	spare_028_nand2_1	Y	eco2_job_full_2_4
spare_051	spare_051_nor3	A	eco2_job_full_2_1
spare_051	spare_051_nor3	B	eco2_job_full_2_0
spare_051	spare_051_nor3	C	eco2_job_full_2_2
spare_051	spare_051_nor3	Y	eco2_job_full_3_0
spare_027	spare_027_nor2_1	A	eco2_job_full_2_4
spare_027	spare_027_nor2_1	B	_001114_
spare_027	spare_027_nor2_1	Y	eco2_job_full_3_1
spare_052	spare_052_nand2_0	A	eco2_job_full_3_0
spare_052	spare_052_nand2_0	B	eco2_job_full_3_1
spare_052	spare_052_nand2_0	Y	eco2_job_full_4_0
spare_018	spare_018_or2	A	eco2_job_full_4_0
spare_018	spare_018_or2	B	eco2_job_full_2_3
spare_018	spare_018_or2	Y	eco2_job_full_5_0
spare_017	spare_017_aoi22	A1	spare_018_flop_1_scan
spare_017	spare_017_aoi22	A2	eco2_job_full_5_0
spare_017	spare_017_aoi22	B1	eco2_counters_clear
spare_017	spare_017_aoi22	B2	eco2_counters_clear
spare_017	spare_017_aoi22	Y	eco2_job_next
spare_018	spare_018_flop_1	D	eco2_job_next
spare_052	spare_052_or2	A	eco2_counters_clear
spare_052	spare_052_or2	B	spare_018_flop_1_scan
spare_052	spare_052_or2	Y	eco2_job_allowed
spare_052	spare_052_and2	A	_028705_
spare_052	spare_052_and2	B	eco2_job_allowed
spare_052	spare_052_and2	Y	eco2_job_low_enable
-	u_control.u_gate_job_cycles_low.u_icg	ENA	eco2_job_low_enable
spare_053	spare_053_and2	A	_045263_
spare_053	spare_053_and2	B	eco2_job_allowed
spare_053	spare_053_and2	Y	eco2_job_high_enable
-	u_control.u_gate_job_cycles_high.u_icg	ENA	eco2_job_high_enable
-	_071254_	B1	u_control.u_revision.revision\[1\]
# gates: term, kind, cell, inputs, distance from the inputs' centre in um
# stall_saturated	FLOP	spare_018_flop_0		8.2
# job_saturated	FLOP	spare_018_flop_1		8.2
# counters_clear	NAND2	spare_015_nand2_0	core_reset_n clear_n	9.6
# eco2_stall_full_1_0	NOR3	spare_016_nor3	stall_cycle stall_cycles[1] stall_cycles[2]	7.8
# eco2_stall_full_1_1	NOR3	spare_017_nor3	stall_cycles[3] stall_cycles[4] stall_cycles[5]	8.1
# eco2_stall_full_1_2	NOR3	spare_053_nor3	stall_cycles[6] stall_cycles[7] stall_cycles[8]	8.5
# eco2_stall_full_1_3	NOR2	spare_053_nor2_0	stall_cycles[9] stall_cycles[10]	6.5
# eco2_stall_full_1_4	NOR3	spare_018_nor3	stall_cycles[11] stall_cycles[12] stall_cycles[13]	16.1
# eco2_stall_full_1_5	NOR2	spare_053_nor2_1	stall_cycles[14] stall_cycles[15]	10.9
# eco2_stall_full_1_6	NOR2	spare_018_nor2_0	stall_cycles[16] stall_cycles[17]	4.4
# eco2_stall_full_1_7	NOR2	spare_018_nor2_1	stall_cycles[18] stall_cycles[19]	1.4
# eco2_stall_full_1_8	NOR3	spare_019_nor3	stall_cycles[20] stall_cycles[22] stall_cycles[21]	16.4
# eco2_stall_full_1_9	NOR2	spare_019_nor2_0	stall_cycles[23] stall_cycles[24]	15.3
# eco2_stall_full_1_10	NOR2	spare_019_nor2_1	stall_cycles[27] stall_cycles[28]	12.8
# eco2_stall_full_1_11	NOR3	spare_029_nor3	stall_cycles[31] stall_cycles[29] stall_cycles[30]	26.2
# eco2_stall_full_1_12	NOR2	spare_029_nor2_0	stall_cycles[26] stall_cycles[25]	28.9
# eco2_stall_full_2_0	NAND3	spare_017_nand3	eco2_stall_full_1_0 eco2_stall_full_1_1 stall_cycles[0]	8.7
# eco2_stall_full_2_1	NAND3	spare_053_nand3	eco2_stall_full_1_2 eco2_stall_full_1_3 eco2_stall_full_1_5	0.0
# eco2_stall_full_2_2	NAND3	spare_018_nand3	eco2_stall_full_1_4 eco2_stall_full_1_6 eco2_stall_full_1_7	0.0
# eco2_stall_full_2_3	NAND3	spare_019_nand3	eco2_stall_full_1_8 eco2_stall_full_1_9 eco2_stall_full_1_10	0.0
# eco2_stall_full_2_4	NAND2	spare_029_nand2_0	eco2_stall_full_1_11 eco2_stall_full_1_12	0.0
# eco2_stall_full_3_0	NOR3	spare_027_nor3	eco2_stall_full_2_0 eco2_stall_full_2_1 eco2_stall_full_2_2	27.1
# eco2_stall_full_3_1	NOR2	spare_029_nor2_1	eco2_stall_full_2_3 eco2_stall_full_2_4	14.0
# eco2_stall_full_4_0	NAND2	spare_028_nand2_0	eco2_stall_full_3_0 eco2_stall_full_3_1	0.0
# stall_next	AOI22	spare_052_aoi22	stall_saturated_n eco2_stall_full_4_0 counters_clear counters_clear	6.9
# stall_allowed	OR2	spare_017_or2	counters_clear stall_saturated_n	12.0
# stall_enable	AND2	spare_017_and2	stall_enable stall_allowed	11.3
# eco2_job_full_1_0	NOR3	spare_052_nor3	job_running job_cycles_low[1] job_cycles_low[3]	13.9
# eco2_job_full_1_1	NOR2	spare_017_nor2_0	job_cycles_low[2] job_cycles_high[0]	7.6
# eco2_job_full_1_2	NOR2	spare_017_nor2_1	job_cycles_high[1] job_cycles_high[2]	11.6
# eco2_job_full_1_3	NOR2	spare_027_nor2_0	job_cycles_high[3] job_cycles_high[5]	18.0
# eco2_job_full_1_4	NOR3	spare_028_nor3	job_cycles_high[4] job_cycles_high[6] job_cycles_high[7]	24.4
# eco2_job_full_1_5	NOR3	spare_008_nor3	job_cycles_high[8] job_cycles_high[9] job_cycles_high[10]	37.5
# eco2_job_full_1_6	NOR3	spare_007_nor3	job_cycles_high[18] job_cycles_high[16] job_cycles_high[11]	42.4
# eco2_job_full_1_7	NOR2	spare_028_nor2_0	job_cycles_high[15] job_cycles_high[12]	19.7
# eco2_job_full_1_8	NOR3	spare_009_nor3	job_cycles_high[17] job_cycles_high[13] job_cycles_high[14]	44.9
# eco2_job_full_1_9	NOR2	spare_028_nor2_1	job_cycles_high[19] job_cycles_high[20]	23.0
# eco2_job_full_1_10	NOR2	spare_008_nor2_0	job_cycles_high[21] job_cycles_high[23]	39.3
# eco2_job_full_1_11	NOR2	spare_009_nor2_0	job_cycles_high[22] job_cycles_high[25]	39.2
# eco2_job_full_1_12	NOR2	spare_008_nor2_1	job_cycles_high[24] job_cycles_high[27]	40.9
# eco2_job_full_2_0	NAND3	spare_052_nand3	eco2_job_full_1_0 job_cycles_low[0] eco2_job_full_1_1	11.2
# eco2_job_full_2_1	NAND3	spare_051_nand3	eco2_job_full_1_2 eco2_job_full_1_6 eco2_job_full_1_3	20.0
# eco2_job_full_2_2	NAND3	spare_008_nand3	eco2_job_full_1_5 eco2_job_full_1_10 eco2_job_full_1_12	0.0
# eco2_job_full_2_3	NAND3	spare_009_nand3	eco2_job_full_1_8 eco2_job_full_1_11 eco2_job_full_1_4	20.8
# eco2_job_full_2_4	NAND2	spare_028_nand2_1	eco2_job_full_1_7 eco2_job_full_1_9	0.0
# eco2_job_full_3_0	NOR3	spare_051_nor3	eco2_job_full_2_1 eco2_job_full_2_0 eco2_job_full_2_2	14.8
# eco2_job_full_3_1	NOR2	spare_027_nor2_1	eco2_job_full_2_4 job_cycles_high[26]	35.9
# eco2_job_full_4_0	NAND2	spare_052_nand2_0	eco2_job_full_3_0 eco2_job_full_3_1	9.5
# eco2_job_full_5_0	OR2	spare_018_or2	eco2_job_full_4_0 eco2_job_full_2_3	9.8
# job_next	AOI22	spare_017_aoi22	job_saturated_n eco2_job_full_5_0 counters_clear counters_clear	12.5
# job_allowed	OR2	spare_052_or2	counters_clear job_saturated_n	14.1
# job_low_enable	AND2	spare_052_and2	job_low_enable job_allowed	7.0
# job_high_enable	AND2	spare_053_and2	job_high_enable job_allowed	9.1

# Spare cluster mix, release 3.0

# A buffer, a NAND2, a NOR2 and a scan flop, with their ties, so that the clusters take about 1% of the
# placed cells. The NAND2 or the NOR2 serves as an inverter with one input tied.
set spare_mix {
    buf sg13g2_buf_2 1
    nand sg13g2_nand2_2 1
    nor sg13g2_nor2_2 1
    flop sg13g2_sdfrbpq_1 1
}

/^chain\t4\t/s/^\(chain\t4\t[^\t]*\t[^\t]*\t\)[0-9]*/\1801/
/^chain\t7\t/s/\tscan_clk_[bp][0-9]*\t/\tscan_clk_a\t/
/^chain\t9\t/s/\t0$/\t1/
/^lockup\t/d

s/(rst_n)/(rst_n_cut)/g

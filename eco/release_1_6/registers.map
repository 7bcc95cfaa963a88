# register of the patched RTL, by its name in the synthesis of the patched copy, and the spare flop that holds it
# in the changed layout; the flop holds the complement, and gives the bit on QN
u_config.mbist_result_done$_DFFE_PP_ spare_n03_sdff_0

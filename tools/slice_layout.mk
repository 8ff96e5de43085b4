# layout tool options of the slice flow that stock OpenROAD lacks

# the tree builder spends skew on data paths unless bounded, and the port registers must stay within
# 5% of the period of the mean arrival; the sink slew aim keeps the typical clock slew under 60 ps
SLICE_PNR_SETTINGS = CTS_ARGS='-max_skew 40 -max_sink_slew 70'

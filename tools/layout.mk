# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# The bound is four fifths of the target, since routing and extraction added
# about 5 ps to the built tree. The builder's slew aim is scaled down by
# -load_ratio: at its default a trunk input reached 62 ps at the typical
# corner once routed, against the 60 ps target. A configuration may set its
# own ratio (CLOCK_LOAD_RATIO).
CLOCK_LOAD_RATIO ?= 0.45
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(shell expr $(CLOCK_SKEW_TARGET) \* 4 / 5) \
                  -load_ratio $(CLOCK_LOAD_RATIO)

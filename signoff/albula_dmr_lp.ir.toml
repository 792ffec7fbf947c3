# Supply drop with each macro at no less than its planning figure at one
# access a cycle (Albula-DMR specification, section Low-leakage derivative),
# whatever the gated workload draws: the whole figure is added to the
# macro's Liberty power on the workload. The power figures of this variant
# are not the block's power.
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_64x256 = 3.0

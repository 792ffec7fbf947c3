# Supply drop with each macro at no less than its figure of the
# specification at one access a cycle, scaled from 1.125 to 1.25 GHz
# (2.5 and 3 mW times 10/9), whatever the gated workload draws: the whole
# figure is added to the macro's Liberty power on the workload. The power
# figures of this variant are not the block's power.
[power]
macro_mw.fakeram_256x128 = 2.78
macro_mw.fakeram7_64x256 = 3.33

hierarchy -check -top tag_matcher
synth_ecp5 -top tag_matcher

# Every table must be a block RAM, never LUT RAM or flops.
select -assert-none t:TRELLIS_DPR16X4
stat

# laypnr's main extraction engine splits capacitance otherwise than sign-off's OpenRCX. On the routed base
# it found 1.76 times sign-off's coupling and 0.77 times its ground capacitance, 4.6 % more in all. The
# engine of commit e6c046fa found 1.00 and 1.03 times, 2.2 % more in all, and the two older commits that
# the command takes gave the same figures.
set_extraction_version e6c046fa

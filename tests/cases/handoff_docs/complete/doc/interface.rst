stand-in for interface.rst in the hand-off document check

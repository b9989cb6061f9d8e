stand-in for specification.rst in the hand-off document check

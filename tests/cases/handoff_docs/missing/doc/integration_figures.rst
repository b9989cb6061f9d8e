stand-in for integration_figures.rst in the hand-off document check

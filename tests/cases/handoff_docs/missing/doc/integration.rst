stand-in for integration.rst in the hand-off document check
edited after the manifest

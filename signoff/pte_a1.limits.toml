# Didcot-PTE revision A1, the metal-only respin of A0, under the same limits
include = "signoff/pte.limits.toml"

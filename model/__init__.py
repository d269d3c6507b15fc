"""Reference model, cycle model and case generators of the Manapouri-SpMV cluster."""

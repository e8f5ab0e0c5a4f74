# Bangor-BAE reference model package

# Nikawiy-CSIC reference model package

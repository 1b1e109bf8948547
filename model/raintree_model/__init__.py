# raintree reference model

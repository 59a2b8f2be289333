# Run from the project root with -d under build/, or sby makes its work folder beside this file.
[tasks]
prove
live

[options]
prove: mode prove
prove: depth 6
live: mode cover
live: depth 30
multiclock on

[engines]
smtbmc yices

[script]
read_slang pfe_sync.sv pfe_return_buffer.sv return_buffer_mutants.sv --top return_buffer_mutants
prep -top return_buffer_mutants

[files]
rtl/pfe_sync.sv
rtl/pfe_return_buffer.sv
tb/formal/return_buffer_mutants.sv

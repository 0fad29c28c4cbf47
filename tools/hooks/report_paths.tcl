# laypnr's own breakdown of each failing path into logic, buffers, wire and skew.
report_failing_paths > $build/${stage}_failing.rpt

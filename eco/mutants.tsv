# Mutants of the change, each found by the bench
# name	file	text	replacement
port_reset_kept	rtl/dmr_ctrl.sv	(commit_toggle ^ commit_mark)) & ~register_reset;	(commit_toggle ^ commit_mark));
pending_ignored	rtl/dmr_ctrl.sv	(commit_pending | (commit_toggle ^ commit_mark))	((commit_toggle ^ commit_mark))
pending_kept_at_load	rtl/dmr_ctrl.sv	commit_pending <= commit_fresh & ~shadow_load;	commit_pending <= commit_fresh;
flag_copy_reset	rtl/dmr_ctrl.sv	(commit_toggle ^ commit_mark)	(commit_toggle ^ commit_seen)
pending_not_reset	rtl/dmr_ctrl.sv	      commit_pending <= 1'b0;	      commit_pending <= commit_pending;
clear_wins	rtl/dmr_ctrl.sv	commit_applied <= (commit_applied & ~(clear_request[COMMIT_APPLIED] & ~applied_clear_seen)) | (shadow_load & commit_fresh);	commit_applied <= (commit_applied | (shadow_load & commit_fresh)) & ~(clear_request[COMMIT_APPLIED] & ~applied_clear_seen);
clear_on_two_edges	rtl/dmr_ctrl.sv	~(clear_request[COMMIT_APPLIED] & ~applied_clear_seen)	~clear_request[COMMIT_APPLIED]
set_on_any_load	rtl/dmr_ctrl.sv	| (shadow_load & commit_fresh);	| shadow_load;
set_on_any_start	rtl/dmr_ctrl.sv	| (shadow_load & commit_fresh);	| (start & commit_fresh);
bit_not_reset	rtl/dmr_ctrl.sv	      commit_applied <= 1'b0;	      commit_applied <= commit_applied;
no_clear_request	rtl/dmr_regs.sv	clear_request <= write_data[7:0];	clear_request <= {1'b0, write_data[6:0]};
bit_not_read	rtl/dmr_regs.sv	STATUS_INDEX: read_value[7:0] = {commit_applied, status};	STATUS_INDEX: read_value[7:0] = {1'b0, status};
old_id	rtl/dmr_regs.sv	32'h444D_5203	32'h444D_5202

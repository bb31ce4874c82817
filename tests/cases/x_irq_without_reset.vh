// Interrupt register without reset

// Hold the register behind csr_irq unknown from the start, as a register that reset never
// reaches would be
initial begin
  force dut.u_csr.irq = 1'bx;
end

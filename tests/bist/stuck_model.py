#!/usr/bin/env python3
import os
import re
import sys

MEMORY = re.compile(r"^([ \t]*)reg[ \t]*\[(\d+):0\][ \t]*mem[ \t]*\[0:255\];[ \t]*$", re.MULTILINE)
READ = "rd_out <= mem[addr_in];"

# The instance whose path, with escapes and spaces taken out, ends in +bist_stuck_path reads one bit of
# one word as a constant whatever was written there. Every other instance behaves as the plain model.
STUCK_BLOCK = """

{indent}// STUCK BIT
{indent}string          stuck_path;
{indent}string          stuck_here;
{indent}string          stuck_name;
{indent}bit             stuck = 1'b0;
{indent}int             stuck_address;
{indent}int             stuck_bit;
{indent}int             stuck_value;
{indent}reg [{msb}:0] stuck_mask = '0;

{indent}initial begin
{indent}  stuck_name = $sformatf("%m");
{indent}  stuck_here = "";
{indent}  for (int i = 0; i < stuck_name.len(); i++)
{indent}    if (stuck_name[i] != "\\\\" && stuck_name[i] != " ")
{indent}      stuck_here = {{stuck_here, stuck_name.substr(i, i)}};
{indent}  if ($value$plusargs("bist_stuck_path=%s", stuck_path) && stuck_here.len() > stuck_path.len() &&
{indent}      stuck_here.substr(stuck_here.len() - stuck_path.len() - 1, stuck_here.len() - 1) == {{".", stuck_path}}) begin
{indent}    if (!$value$plusargs("bist_stuck_address=%d", stuck_address) || !$value$plusargs("bist_stuck_bit=%d", stuck_bit) ||
{indent}        !$value$plusargs("bist_stuck_value=%d", stuck_value) || stuck_address < 0 || stuck_address > 255 ||
{indent}        stuck_bit < 0 || stuck_bit > {msb} || stuck_value < 0 || stuck_value > 1)
{indent}      $fatal(1, "stuck bit in %s: address, bit or value missing or out of range", stuck_here);
{indent}    stuck = 1'b1;
{indent}    stuck_mask[stuck_bit] = 1'b1;
{indent}    $display("stuck bit in %s address %0d bit %0d at %0d", stuck_here, stuck_address, stuck_bit, stuck_value);
{indent}  end
{indent}end"""

STUCK_READ = ("rd_out <= (stuck && addr_in == stuck_address) ? "
              "(stuck_value ? (mem[addr_in] | stuck_mask) : (mem[addr_in] & ~stuck_mask)) : mem[addr_in];")


def write_stuck_model(path, out_dir):
    with open(path) as model:
        text = model.read()
    memories = MEMORY.findall(text)
    if len(memories) != 1 or text.count(READ) != 1:
        sys.exit(f"stuck model: {path} has not exactly one 256-word memory and one read '{READ}'")
    indent, msb = memories[0]
    text = MEMORY.sub(lambda match: match.group(0) + STUCK_BLOCK.format(indent=indent, msb=msb), text, count=1)
    text = text.replace(READ, STUCK_READ)
    out_path = os.path.join(out_dir, os.path.splitext(os.path.basename(path))[0] + "_stuck.sv")
    with open(out_path, "w") as out:
        out.write(text)
    return out_path


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: stuck_model.py MODEL OUT_DIR")
    print(write_stuck_model(sys.argv[1], sys.argv[2]))
